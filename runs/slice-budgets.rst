Slice port budgets
==================

The specification gives the top 400 ps of logic on its side of every slice port, 45% of the period,
and leaves the slice the rest. Until this run nothing measured how much of that rest the slice
uses. ``make slice-ports`` now reports it for each port group of the routed slice.

The report reads ``build/zcull_slice/final.odb``, the routed slice that sign-off run 2 of the slice
judged, without writing it. It extracts the parasitics and times the slice at SS and FF under its
functional constraints, with the port delays set to zero. Like the budgets, every path counts from
the mean clock arrival at the slice's 2,099 registers, which lies 166.5 ps (SS) and 96.1 ps (FF)
after an ideal edge at the clock port. An input path uses its delay from the port to the register,
the register's setup, and the amount by which that register's clock comes earlier than the mean.
An output path uses its register's clock arrival beyond the mean, clock to output and the logic to
the port with its 5 fF load. With 25 ps of uncertainty the slice may use 888.9 - 25 - 400 =
463.9 ps, and the margin is what is left of that.

The content stamps of the database's stages match the flow at commit ``e833fd8``, and the report
was run on that commit with the new check added (``make slice-ports``, 4 threads, 4 s)::

    slice ports SS: mean clock arrival 166.5 ps over 2099 registers
    slice ports SS rsp out: uses 352.6 ps (clock to port 519.1, less the mean), margin +111.3 ps,
        u_response.rsp_tile[5]$_DFF_P_/QN to rsp_tile[5]
    slice ports SS fill in: uses 313.7 ps (port to D 265.2, setup 30.6, clock -17.8 from the mean),
        margin +150.2 ps, fill_addr[1] to fill_port_address[1]$_DFF_P_/D
    PASS slice ports: every port group within the slice's share

====== ========= ====== ============ ============ ============== ==============
Group  Direction Ports  Use SS (ps)  Use FF (ps)  Margin SS (ps) Margin FF (ps)
====== ========= ====== ============ ============ ============== ==============
req    in        127    198.3        97.8         +265.6         +366.1
req    out       1      281.2        123.9        +182.7         +340.0
rsp    out       111    352.6        157.9        +111.3         +306.0
spill  in        10     249.1        149.2        +214.8         +314.7
spill  out       65     321.4        142.1        +142.5         +321.8
fill   in        74     313.7        184.8        +150.2         +279.1
bin    in        34     218.5        106.5        +245.4         +357.4
bin    out       1      251.0        114.0        +212.9         +349.9
rst_n  in        1      195.3        95.9         +268.6         +368.0
scan   in        4      204.6        96.4         +259.3         +367.5
scan   out       4      321.5        170.9        +142.4         +293.0
====== ========= ====== ============ ============ ============== ==============

Every group stays inside the slice's share at both corners, and the 400 ps budget stands. The
responses are the tightest, so every group would still meet a budget of up to 511 ps for the top's
side. Their worst register drives its port through an INVx1 (127 ps) and the port buffer (125 ps). The
input paths are mostly buffers. The fill address crosses two repeaters driving about 46 fF and
one hold buffer before its port register, so that register does not sit at the port as the
specification expects. The scan rows are timed in functional mode, where the constraints give the
scan ports the same budget.

The report fails once on a bad input. ``make slice-ports-selftest`` gives the top's side a budget of
560 ps (``tests/cases/slice_ports_tight.sdc``), which leaves the slice 303.9 ps, and the report then
fails the responses by 48.7 ps, the spill data by 17.5 ps, the scan outputs by 17.6 ps and the fill
port by 9.8 ps. A missing database also fails it. Hold paths, shift mode and the typical corner are
not reported. The mean clock arrival is the midpoint of early and late arrival, so the on-chip
variation of the top's own launch and capture clock is left on the top's side.
