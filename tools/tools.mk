SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy
EQUIV = eqcheck --config

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present"

# four-state simulation of a testbench top: $(SIM_RUN) TOP FILES
SIM_RUN = $(SIM) sim --seed 1 --top

# the same on a netlist, without the cells' timing paths
SIM_NETLIST = $(SIM) sim --seed 1 -nospecify --top
