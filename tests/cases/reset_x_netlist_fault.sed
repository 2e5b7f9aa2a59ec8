# the buffer of shd_valid takes an undriven net, so shd_valid is unknown after reset
/^ *BUF[A-Za-z0-9_]* [^ ]* (\.A([^)]*),$/{
N
s/\.A([^)]*),\(\n *\.Y(shd_valid));\)/.A(shd_valid_undriven),\1/
}
