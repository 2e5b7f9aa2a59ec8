# the stitched netlist against the RTL, with scan held off and the scan outputs left out;
# the checker runs in the real folder with its inputs one level below
slice-equiv: $(SLICE_DIR)/5_scan_stitch.odb
	@rm -rf $(SLICE_DIR)/equiv && mkdir -p $(SLICE_DIR)/equiv/in
	@$(SYNTH_REFERENCE) --top zcull_slice $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	  --findings $(SLICE_DIR)/equiv/in/ref.findings -o $(SLICE_DIR)/equiv/in/ref.v $(RTL) > $(SLICE_DIR)/logs/reference.log 2>&1
	@sed -e '/^ *scan_out,$$/d' -e '/^ *output .*scan_out;/d' -e '/^ *assign scan_out\[/d' \
	  $(SLICE_DIR)/5_scan_stitch.v > $(SLICE_DIR)/equiv/in/net.v
	@cp -r $(SLICE_DIR)/stages $(SLICE_DIR)/equiv/in/stages
	@sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIB)))|" tools/equiv_zcull_slice.yaml > $(SLICE_DIR)/equiv/job.yaml
	@cd "$$(realpath $(SLICE_DIR)/equiv)" && $(EQUIV) job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
	@grep -h "Verdict" $(SLICE_DIR)/equiv/equiv.log

# a routed top against the reference of the RTL it should now hold, with the slices as boxes, scan
# held off and the scan outputs left out; the files of the last argument go when the proof fails:
# $(call eco_proof,NETLIST,FOLDER,RTL,SYNTHESIS STAGES,LAYOUT)
define eco_proof
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(SYNTH_REFERENCE) --top zcull --blackbox zcull_slice $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) \
	  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/reference.log 2>&1 \
	  || { tail -5 $(2)/reference.log; rm -f $(5); exit 1; }
	@sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(.*scan_out;\)/\1wire \2/' $(1) > $(2)/in/net.v
	@cp -r $(4) $(2)/in/stages
	@sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIB)))|" tools/equiv_zcull.yaml > $(2)/job.yaml
	@(cd "$$(realpath $(2))" && $(EQUIV) job.yaml > equiv.log 2>&1) || { tail -5 $(2)/equiv.log; rm -f $(5); exit 1; }
	@grep -h "Verdict" $(2)/equiv.log
endef

# true when the proof in FOLDER ended with a counterexample, not with no answer: $(call eco_refuted,FOLDER)
eco_refuted = grep -h "Verdict: NOT-EQUIVALENT" $(1)/equiv.log

# the outcome of the proof in FOLDER as one word (EQUIVALENT, NOT-EQUIVALENT, ...): $(call eco_outcome,FOLDER)
eco_outcome = sed -n 's/.*Verdict: *\([A-Z-]*\).*/\1/p' $(1)/equiv.log
