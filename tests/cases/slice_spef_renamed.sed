# every name of the slice's name map gets a prefix, so no net or instance of the parasitics matches the netlist
/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9][0-9]* \)/\1renamed_/
