# Release 1.2: the saturation-count ECO on release 1.1's final database

ECO_BUILD  = build/sdeq_eco
ECO_SRC    = $(ECO_BUILD)/src
ECO_PATCH  = eco/clip_count.patch
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_INPUTS = design.json $(sort $(wildcard rtl/*.v tb/*.v model/*.py model/*.mk tests/cases/*))

.PHONY: eco-sources eco-patch-write

eco-sources: $(ECO_SRC)/design.json

$(ECO_STAMPS)/sources.sha: FORCE
	@flow/scripts/stamp.sh $@ $(ECO_INPUTS) $(ECO_PATCH)

# Copy the released sources and apply the patch to the copy; the patched
# design.json names the files of the copy.
$(ECO_SRC)/design.json: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_INPUTS) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	@echo "eco-sources: $(ECO_PATCH) applied in $(ECO_SRC)"

# Write the patch again from an edited copy of the patched sources:
# make eco-sources, copy $(ECO_SRC) elsewhere, edit the copy, then
# make eco-patch-write ECO_TREE=that-copy.
eco-patch-write:
	@test -n "$(ECO_TREE)" || { echo "eco-patch-write: set ECO_TREE"; exit 1; }
	eco/scripts/write_patch.sh $(ECO_TREE) $(ECO_PATCH) $(ECO_INPUTS)

# run the patched model's own tests in the patched copy
.PHONY: eco-model-test
eco-model-test: eco-sources
	$(MAKE) -C $(ECO_SRC) -f model/model.mk model-test

# the functional patch's derivation on small netlists
.PHONY: eco-derive-test
eco-derive-test:
	ECO_LIBERTY='$(SYNTH_LIBS)' python3 -B eco/tests/test_derive.py -v

# The bench runs at the block's FF_TAPS (4); this plays the patched model's
# cases at another size through the patched RTL of that size.
.PHONY: eco-taps-sim
eco-taps-sim: eco-sources
	eco/scripts/taps_sim.sh $(FF_TAPS)

# The stage, on release 1.1's final database
ECO_START   = $(FINAL_DB)
ECO_SYNTH   = $(ECO_BUILD)/1_synth.v
ECO_PLAN    = $(ECO_BUILD)/2_plan.txt
ECO_PATCHED = $(ECO_BUILD)/3_patch.odb
ECO_FROZEN_CHECKED = $(ECO_BUILD)/3_patch.frozen
ECO_ROUTED  = $(ECO_BUILD)/4_route.odb
ECO_LINKED  = $(ECO_BUILD)/4_twins.odb
ECO_TIMED   = $(ECO_BUILD)/5_eco.odb
ECO_FINAL   = $(ECO_BUILD)/final.odb
ECO_GDS     = $(ECO_BUILD)/final.gds
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_RTL     = $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; \
  print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_DELAY_CELL = $(BUFFER_CELL)
# the clock buffer behind each new clock gate, as the tree's leaves
ECO_CLOCK_BUFFER = $(CTS_LEAF_BUFFER)
# Branches of the ECO's own (the new clock gate's, and the update counts'
# clock buffers) get delay cells (ECO_DELAY_CELL) in front until their
# registers' mean late arrival at SS comes within this many ps of the mean
# over the release registers, with at most ECO_BALANCE_MAX cells a branch.
ECO_BALANCE_TOLERANCE = 10
ECO_BALANCE_MAX = 8
# the buffer that drives the scan enables of each group of new registers
ECO_ENABLE_BUFFER = BUFx4f_ASAP7_75t_R
# New loads on a release net with less setup slack than this (ps, on
# placement parasitics) go behind a buffer of their own at its driver.
ECO_SPLIT_BUFFER = BUFx2_ASAP7_75t_R
ECO_SPLIT_SLACK  = 100
# Setup margin of the patch step's repair of the new cells (ps, placement
# parasitics), against the global route's slower estimate
ECO_REPAIR_MARGIN = 20
# Release scan links that get a delay cell in front of their register's scan
# input: in runs/38 the new gate's load on the averaging gate's delay branch
# took the link into u_output.error_average[1] to -0.93 ps of hold at FF
# (-0.85 ps in runs/37), and no master swap mended it within the 3 ps setup
# margin. The gate has since moved a level above that branch (runs/46); the
# delay cell stays.
ECO_HOLD_LINKS = u_output.error_average[1]
OPENROAD_PYTHON = openroad -no_splash -python -threads 1

# Launch registers of new scan links that fail hold at FF after the route,
# swapped to their RVT twins on the routed database. Run 45 needed
# u_ffe_b.g_pipe[7].data[6]: its link into u_ffe_b.update_count[2] read
# -1.55 ps with the new register on a leaf of the register unit behind its
# clock delay cells, and the twin gave +6.31 ps. Since run 46 the count has a
# clock branch of its own and the chain no longer has that link, so the list
# is empty; the stage still swaps whatever is named here.
ECO_HOLD_TWINS =
# Clock buffers swapped to their RVT twins on the routed database, so that
# their registers are clocked later for setup. In run 46 the timing ECO ended
# at -2.2 ps on u_ffe_a.coef_q_all[28] and [29], from u_control.cfg_mu_ff
# through the leak's select, with every cell of the path SLVT. Their gate's
# last clock buffer as RVT gives them +3.37 ps or more on the extracted route,
# leaves 137 ps of setup on the paths from its 12 registers and 13.28 ps of
# hold at FF on the paths into them (probe on run 46's route).
ECO_SKEW_TWINS = clkbuf_1_0__f_u_ffe_a.g_tap[2].coef_clk
# Registers swapped to their RVT twins on the routed database for the RVT
# clock pin's smaller capacitance (0.477 fF against 0.492 fF as LVT, at TT).
# In run 46's first sign-off the count's clock buffer, a BUFx4f driving its
# 16 registers (27.6 fF), reached u_output.clip[10]/CLK at 60.234 ps of slew
# at TT against at most 60 ps; with the 16 registers as RVT a probe on the
# same extraction read 59.68 ps (and 60.21 ps with the clock gate as SLVT
# instead). A larger clock buffer would need the patch step again.
ECO_CLOCK_LOAD_TWINS = $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_output.clip[$(bit)])

export ECO_HOLD_TWINS ECO_SKEW_TWINS ECO_CLOCK_LOAD_TWINS ECO_DELAY_CELL ECO_BALANCE_TOLERANCE ECO_BALANCE_MAX ECO_CLOCK_BUFFER ECO_ENABLE_BUFFER ECO_HOLD_LINKS ECO_SPLIT_BUFFER ECO_SPLIT_SLACK \
  ECO_REPAIR_MARGIN

# run an ECO step: $(call eco_run,SCRIPT,LOG,INPUT,OUTPUT,ENVIRONMENT)
eco_run = mkdir -p $(ECO_LOGS) $(ECO_REPORTS) && start=$$SECONDS && \
  $(5) INPUT=$(3) OUTPUT=$(4) REPORT_DIR=$(ECO_REPORTS) $(OPENROAD) $(1) 2>&1 | tee $(ECO_LOGS)/$(2).log > /dev/null && \
  echo "$(2): $$((SECONDS - start)) s" | tee -a $(ECO_LOGS)/$(2).log

.PHONY: eco-synth eco-plan eco-patch eco-route eco-timing eco-final eco-gds

eco-synth: $(ECO_SYNTH)
eco-plan: $(ECO_PLAN)
eco-patch: $(ECO_PATCHED)
eco-route: $(ECO_ROUTED)
eco-timing: $(ECO_TIMED)
eco-final: $(ECO_FINAL)
eco-gds: $(ECO_GDS)

$(ECO_STAMPS)/synth.sha: FORCE | $(ECO_SRC)/design.json
	@flow/scripts/stamp.sh $@ $(ECO_RTL) flow/scripts/synth.tcl $(SYNTH_LIBS) $(MACRO_LIBS) \
	  -- $(DESIGN) $(FF_TAPS) $(SYNTH_DONT_USE) $(CLOCK_PERIOD) $(ABC_SCRIPT) $(ADDER_MAP) $(TIE_HI) $(TIE_LO) $(BUFFER_CELL)

$(ECO_STAMPS)/plan.sha: FORCE | $(ECO_SYNTH) $(SYNTH_NETLIST) $(ECO_START)
	@flow/scripts/stamp.sh $@ $(SYNTH_NETLIST) $(ECO_SYNTH) $(BUILD_DIR)/final.v eco/scripts/derive.py eco/scripts/netlist.py eco/scripts/liberty.py

$(ECO_STAMPS)/patch.sha: FORCE | $(ECO_PLAN) $(ECO_START)
	@flow/scripts/stamp.sh $@ $(ECO_START) $(ECO_PLAN) eco/scripts/patch.tcl eco/scripts/patch_procs.tcl $(LOAD) $(SDC) \
	  -- $(ECO_DELAY_CELL) $(ECO_BALANCE_TOLERANCE) $(ECO_BALANCE_MAX) $(ECO_CLOCK_BUFFER) $(ECO_ENABLE_BUFFER) $(ECO_HOLD_LINKS) $(ECO_SPLIT_BUFFER) $(ECO_SPLIT_SLACK) $(ECO_REPAIR_MARGIN) $(GRT_ADJUSTMENT) $(TIE_HI) $(TIE_LO) $(COMMON_SETTINGS)

$(ECO_STAMPS)/route.sha: FORCE | $(ECO_PATCHED) $(ECO_FROZEN_CHECKED)
	@flow/scripts/stamp.sh $@ $(ECO_PATCHED) eco/scripts/reroute.tcl $(LOAD) $(SDC) -- $(COMMON_SETTINGS)

$(ECO_STAMPS)/twins.sha: FORCE | $(ECO_ROUTED)
	@flow/scripts/stamp.sh $@ $(ECO_ROUTED) eco/scripts/twins.tcl $(LOAD) -- $(ECO_HOLD_TWINS) $(ECO_SKEW_TWINS) $(ECO_CLOCK_LOAD_TWINS) $(COMMON_SETTINGS)

$(ECO_STAMPS)/timing.sha: FORCE | $(ECO_LINKED)
	@flow/scripts/stamp.sh $@ $(ECO_LINKED) flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_procs.tcl eco/scripts/slew.tcl $(LOAD) $(SDC) \
	  -- $(ECO_PARASITICS) $(ECO_SLVT_MAX_PERCENT) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_RECOVER_SLACKS) \
	  $(ECO_HOLD_FIX_MARGIN) $(ECO_HOLD_SETUP_GUARD) $(SLVT_MAX_PERCENT) $(COMMON_SETTINGS)

$(ECO_STAMPS)/final.sha: FORCE | $(ECO_TIMED)
	@flow/scripts/stamp.sh $@ $(ECO_TIMED) flow/scripts/final.tcl eco/scripts/links.tcl $(LOAD) $(SDC) \
	  -- $(FILL_CELLS) $(PHYSICAL_CELLS) $(COMMON_SETTINGS)

$(ECO_STAMPS)/gds.sha: FORCE | $(ECO_FINAL)
	@flow/scripts/stamp.sh $@ $(ECO_BUILD)/final.def flow/scripts/def_split_ends.py $(KLAYOUT_TECH) $(LEFS) $(GDS_FILES) \
	  -- $(GDS_ALLOW_EMPTY)

# synthesize the patched RTL with the release's settings
$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	start=$$SECONDS && NETLIST=$@ BUILD_DIR=$(ECO_BUILD) REPORT_DIR=$(ECO_REPORTS) RTL_FILES='$(ECO_RTL)' \
	  TMPDIR=/tmp yosys -c flow/scripts/synth.tcl 2>&1 | tee $(ECO_LOGS)/1_synth.log > /dev/null && \
	  echo "1_synth: $$((SECONDS - start)) s" | tee -a $(ECO_LOGS)/1_synth.log

# match registers by name and derive the cones to copy
$(ECO_PLAN): $(ECO_STAMPS)/plan.sha
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	start=$$SECONDS && python3 -B eco/scripts/derive.py $(SYNTH_NETLIST) $(ECO_SYNTH) --liberty $(SYNTH_LIBS) \
	  --existing $(BUILD_DIR)/final.v --plan $@.tmp --report $(ECO_REPORTS)/derive.txt 2>&1 | tee $(ECO_LOGS)/2_plan.log && \
	  mv $@.tmp $@ && echo "2_plan: $$((SECONDS - start)) s" | tee -a $(ECO_LOGS)/2_plan.log

# copy the cones, place, clock and stitch the new cells, and route globally
$(ECO_PATCHED): $(ECO_STAMPS)/patch.sha
	$(call eco_run,eco/scripts/patch.tcl,3_patch,$(ECO_START),$@,\
	  ECO_PLAN=$(ECO_PLAN) ECO_REPORT=$(ECO_REPORTS)/patch.txt ECO_LINKS=$(ECO_REPORTS)/scan_links.txt)

# The route waits until the configuration's frozen exceptions name exactly
# what the patch changed. The patched database stays, so that after make
# eco-frozen-list the stage goes on from it.

$(ECO_FROZEN_CHECKED): $(ECO_PATCHED) signoff/sdeq_eco.toml
	python3 -B eco/scripts/frozen_except.py signoff/sdeq_eco.toml --derive $(ECO_REPORTS)/derive.txt \
	  --patch $(ECO_REPORTS)/patch.txt --skew $(foreach name,$(ECO_SKEW_TWINS),'$(name)') --check || { \
	  echo "eco: run make eco-frozen-list, and commit signoff/sdeq_eco.toml if the change is meant"; exit 1; }
	touch $@

# write the frozen exceptions of the configuration from the stage's reports
.PHONY: eco-frozen-list
eco-frozen-list:
	python3 -B eco/scripts/frozen_except.py signoff/sdeq_eco.toml --derive $(ECO_REPORTS)/derive.txt \
	  --patch $(ECO_REPORTS)/patch.txt --skew $(foreach name,$(ECO_SKEW_TWINS),'$(name)')

# Route the block again from the patched database's guides: every net's
# wires, as the release's detailed route did (eco/scripts/reroute.tcl says
# why the partial routes were given up).
$(ECO_ROUTED): $(ECO_STAMPS)/route.sha
	$(call eco_run,eco/scripts/reroute.tcl,4_route,$(ECO_PATCHED),$@)

# RVT twins for the cells that ECO_HOLD_TWINS, ECO_SKEW_TWINS and
# ECO_CLOCK_LOAD_TWINS name
$(ECO_LINKED): $(ECO_STAMPS)/twins.sha
	$(call eco_run,eco/scripts/twins.tcl,4_twins,$(ECO_ROUTED),$@)

# the release's timing ECO, with its margins, then the drivers of nets that
# its later swaps took over the slew limit
$(ECO_TIMED): $(ECO_STAMPS)/timing.sha
	$(call eco_run,flow/scripts/eco.tcl,5_eco,$(ECO_LINKED),$(ECO_BUILD)/5_eco.swaps,ECO_SWAPS=$(ECO_BUILD)/5_eco.swaps)
	$(call eco_run,flow/scripts/eco_apply.tcl,5_eco_apply,$(ECO_LINKED),$(ECO_BUILD)/5_swapped.odb,ECO_SWAPS=$(ECO_BUILD)/5_eco.swaps)
	$(call eco_run,eco/scripts/slew.tcl,5_slew,$(ECO_BUILD)/5_swapped.odb,$(ECO_BUILD)/5_slew.swaps)
	$(call eco_run,flow/scripts/eco_apply.tcl,5_slew_apply,$(ECO_BUILD)/5_swapped.odb,$@,ECO_SWAPS=$(ECO_BUILD)/5_slew.swaps)

# fill, netlist, DEF and extraction, then hold at FF on the new scan links
$(ECO_FINAL): $(ECO_STAMPS)/final.sha
	$(call eco_run,flow/scripts/final.tcl,6_final,$(ECO_TIMED),$@)
	$(call eco_run,eco/scripts/links.tcl,6_links,$@,$(ECO_REPORTS)/scan_link_hold.txt,ECO_LINKS=$(ECO_REPORTS)/scan_links.txt)
	@cat $(ECO_REPORTS)/scan_link_hold.txt

$(ECO_GDS): $(ECO_STAMPS)/gds.sha
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(LEFS) --reference-dir $(ECO_BUILD)
	python3 flow/scripts/def_split_ends.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final_stream.def
	start=$$SECONDS && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_BUILD)/final_stream.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/7_gds.log && \
	  echo "7_gds: $$((SECONDS - start)) s" | tee -a $(ECO_LOGS)/7_gds.log
	@if grep -q "Joining path" $(ECO_LOGS)/7_gds.log; then \
	  echo "gds: KLayout joined wire ends, which loses metal (see $(ECO_LOGS)/7_gds.log)"; \
	  rm -f $@; exit 1; fi
