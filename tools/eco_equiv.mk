# ----------------------------------------------------------------------------
# eco_equiv.mk  Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

# The ECO netlist keeps the frozen synthesis's gates, which the hints of the
# patched synthesis do not describe, so the proof has two steps. The patched
# RTL is proved against its own synthesis by the copy's equivalence target,
# and that synthesis against the ECO netlist register by register. Registers
# behind a clock gate take their enable in both netlists of the second step
# (eco/gated_enables.py), because the two syntheses differ in data that a
# closed gate never loads.
ECO_EQUIV_DIR    = $(realpath build)/eco/equiv
ECO_EQUIV_SYNTH  = $(ECO_EQUIV_DIR)/synth/$(ECO_DESIGN)
ECO_EQUIV_GATES  = $(ECO_EQUIV_DIR)/gates
ECO_EQUIV_BUDGET = 300

# The synthesized header lists several ports a line, and the netlist copy
# takes scan_out off a line of its own.
ECO_EQUIV_HEADER = sed '1,/);/ s/, /,\n    /g'

.PHONY: eco-equiv-synth eco-equiv-gates

eco-equiv-synth: $(ECO_SYNTH)
	@rm -rf $(ECO_EQUIV_SYNTH)
	@mkdir -p $(ECO_EQUIV_SYNTH)/synth
	@cp -r $(dir $(ECO_SYNTH))stages $(ECO_EQUIV_SYNTH)/synth/stages
	@$(ECO_EQUIV_HEADER) $(ECO_SYNTH) > $(ECO_EQUIV_SYNTH)/final.v
	$(MAKE) -C $(ECO_SRC) DESIGN=$(ECO_DESIGN) EQUIV_THREADS=$(ECO_THREADS) EQUIV_FLOW=$(ECO_EQUIV_SYNTH) equiv

eco-equiv-gates: $(ECO_BUILD)/final.odb $(ECO_SYNTH) eco/gated_enables.py tools/eco_equiv.yaml eco-equiv-synth
	@rm -rf $(ECO_EQUIV_GATES)
	@mkdir -p $(ECO_EQUIV_GATES)/in $(ECO_EQUIV_GATES)/out
	@$(ECO_EQUIV_HEADER) $(ECO_SYNTH) | awk -v drop=scan_out -f tools/equiv_netlist.awk > $(ECO_EQUIV_GATES)/synth.v
	@awk -v drop=scan_out -f tools/equiv_netlist.awk $(ECO_BUILD)/final.v > $(ECO_EQUIV_GATES)/eco.v
	python3 eco/gated_enables.py --design $(ECO_DESIGN) --netlist $(ECO_EQUIV_GATES)/synth.v \
	    --out $(ECO_EQUIV_GATES)/in/synth.v
	python3 eco/gated_enables.py --design $(ECO_DESIGN) --netlist $(ECO_EQUIV_GATES)/eco.v \
	    --out $(ECO_EQUIV_GATES)/in/eco.v
	@cp $(ECO_SRC)/build/equiv/$(ECO_DESIGN)/in/ref.v.boxes $(ECO_EQUIV_GATES)/in/ref.v.boxes
	@sed -e 's|@TOP@|$(ECO_DESIGN)|' -e 's|@LIBS@|$(EQUIV_LIB_SET)|' \
	    -e 's|@THREADS@|$(ECO_THREADS)|' -e 's|@BUDGET@|$(ECO_EQUIV_BUDGET)|' \
	    tools/eco_equiv.yaml > $(ECO_EQUIV_GATES)/job.yaml
	@start=$$(date +%s); \
	cd $(ECO_EQUIV_GATES) && $(EQUIV_TOOL) --config job.yaml > out/eqcheck.txt 2>&1; status=$$?; \
	grep 'Verdict' out/eqcheck.txt | cut -c 1-400; \
	echo "equiv: $(ECO_DESIGN) ECO netlist exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
