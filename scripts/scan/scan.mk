# Scan shift and reset checks on the netlist after layout

NETLIST    ?= build/sdeq/final.v
SCAN_DIR   ?= build/scan
SCAN_VT    ?= LVT RVT SLVT
SCAN_SEED  ?= 1
SCAN_VIEW  ?= scan
SCAN_TIMEOUT ?= 3600
SCAN_NLDM   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_FAULTS = $(SCAN_DIR)/faults

SCAN_CELL_LIBS = $(foreach vt,$(SCAN_VT),\
  $(SCAN_DIR)/lib/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib \
  $(SCAN_DIR)/lib/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib \
  $(SCAN_DIR)/lib/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib \
  $(SCAN_DIR)/lib/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib \
  $(SCAN_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_MODELS = $(SCAN_DIR)/cells.v sim/icg_model.v sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v

# Chain 3 at flops 100 and 250 in the scan fault, apb_pready in the reset fault
SCAN_FAULT_SWAP  ?= 3 100 250
RESET_FAULT_PORT ?= apb_pready

# trace every chain: $(call scan_trace,NETLIST,FOLDER)
scan_trace = python3 -B scripts/scan/trace_chains.py $(1) --models $(SCAN_MODELS) \
  --clocks clk=$(SCAN_CLK_CHAINS) pclk=$(SCAN_PCLK_CHAINS) \
  --exclude $(foreach pattern,$(SCAN_EXCLUDE),'$(pattern)') --out $(2)

# The shift runs on the scan view, a copy of the netlist without the cells
# that drive no SI, SE, CLK or scan_out pin, because Icarus needs about 20
# minutes to shift the whole netlist. SCAN_VIEW=full shifts the whole one.
# $(call shift_netlist,NETLIST,FOLDER)
shift_netlist = $(if $(filter full,$(SCAN_VIEW)),cp $(1) $(2)/shift.v,\
  python3 -B scripts/scan/scan_view.py $(1) --models $(SCAN_MODELS) --out $(2)/shift.v)

# compile a testbench with a netlist: $(call bench_build,BENCH,NETLIST,FOLDER)
bench_build = start=$$SECONDS; mkdir -p $(3); \
  python3 -B scripts/scan/stubs.py $(2) $(SCAN_MODELS) > $(3)/$(1).stubs.v && \
  iverilog -g2012 -s $(1) -o $(3)/$(1).vvp scripts/scan/$(1).v $(2) $(3)/$(1).stubs.v $(SCAN_MODELS) \
    > $(3)/$(1).build.log 2>&1 || { tail -20 $(3)/$(1).build.log; exit 1; }; \
  echo "scan: $(1) built on $(2) in $$((SECONDS - start)) s"

# Run a compiled testbench, which passes only on its verdict line, so a crash
# or a time-out fails. $(call bench_run,BENCH,FOLDER,ARGUMENTS,VERDICT)
bench_run = start=$$SECONDS; \
  { timeout $(SCAN_TIMEOUT) vvp -n $(2)/$(1).vvp $(3) 2>&1 || echo "scan: $(1) stopped with exit $$?"; } \
    | tee $(2)/$(1).log; \
  echo "scan: $(1) ran in $$((SECONDS - start)) s"; \
  grep -q '^$(4)' $(2)/$(1).log

# a run that must fail and name the fault: $(call must_fail,NAME,TEXT,COMMAND)
must_fail = if ( $(3) ) > $(SCAN_FAULTS)/$(1).log 2>&1; then \
    echo "fault: $(1): MISSED, the run passed (log $(SCAN_FAULTS)/$(1).log)"; exit 1; \
  elif grep -q -- '$(2)' $(SCAN_FAULTS)/$(1).log; then \
    echo "fault: $(1): caught"; grep -- '$(2)' $(SCAN_FAULTS)/$(1).log | head -3 | sed 's/^/  /'; \
  else \
    echo "fault: $(1): FAILED for another reason (log $(SCAN_FAULTS)/$(1).log)"; \
    tail -5 $(SCAN_FAULTS)/$(1).log; exit 1; \
  fi

.PHONY: scan-shift reset-sim scan-shift-fault reset-sim-fault

# unpack the typical views
$(SCAN_DIR)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(SCAN_NLDM)/$*.lib.gz ]; then gunzip -c $(SCAN_NLDM)/$*.lib.gz > $@; else cp $(SCAN_NLDM)/$*.lib $@; fi

# Cell models come from Liberty. The clock gate is described by a statetable,
# which read_liberty skips, so sim/icg_model.v stands in for it.
$(SCAN_DIR)/cells.v: $(SCAN_CELL_LIBS)
	@echo "scan: cell models from $(words $^) Liberty files"
	yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) opt_clean -purge; write_verilog -noattr $@"

# trace the chains, then shift a random pattern through all of them
scan-shift: $(SCAN_DIR)/cells.v
	@test -f $(NETLIST) || { echo "scan: no netlist $(NETLIST)"; exit 1; }
	set -o pipefail; $(call scan_trace,$(NETLIST),$(SCAN_DIR)) | tee $(SCAN_DIR)/trace.log
	$(call shift_netlist,$(NETLIST),$(SCAN_DIR))
	@$(call bench_build,scan_tb,$(SCAN_DIR)/shift.v,$(SCAN_DIR))
	@$(call bench_run,scan_tb,$(SCAN_DIR),+chains=$(SCAN_DIR)/chains.expect +seed=$(SCAN_SEED),scan: shift PASS)

# release both resets from X and look for unknown control outputs
reset-sim: $(SCAN_DIR)/cells.v
	@test -f $(NETLIST) || { echo "reset: no netlist $(NETLIST)"; exit 1; }
	@$(call bench_build,reset_tb,$(NETLIST),$(SCAN_DIR))
	@$(call bench_run,reset_tb,$(SCAN_DIR),,reset: PASS)

# Both halves of the scan check must stop two swapped scan inputs: the trace
# finds flops on no chain, and the shift, held to the expectations of the
# good netlist, finds the shorter chain.
scan-shift-fault: $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_FAULTS)
	$(call scan_trace,$(NETLIST),$(SCAN_DIR)) > $(SCAN_DIR)/trace.log || { cat $(SCAN_DIR)/trace.log; exit 1; }
	python3 -B scripts/scan/plant_fault.py $(NETLIST) --models $(SCAN_MODELS) \
	  --swap-si $(SCAN_FAULT_SWAP) --out $(SCAN_FAULTS)/swapped_si.v
	@$(call must_fail,swapped_si_trace,on no chain,$(call scan_trace,$(SCAN_FAULTS)/swapped_si.v,$(SCAN_FAULTS)))
	$(call shift_netlist,$(SCAN_FAULTS)/swapped_si.v,$(SCAN_FAULTS))
	@$(call bench_build,scan_tb,$(SCAN_FAULTS)/shift.v,$(SCAN_FAULTS))
	@$(call must_fail,swapped_si_shift,best fit,\
	  $(call bench_run,scan_tb,$(SCAN_FAULTS),+chains=$(SCAN_DIR)/chains.expect +seed=$(SCAN_SEED),scan: shift PASS))

# the reset check must stop a control output that comes from a flop never set
reset-sim-fault: $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_FAULTS)
	python3 -B scripts/scan/plant_fault.py $(NETLIST) --models $(SCAN_MODELS) \
	  --hold $(RESET_FAULT_PORT) --out $(SCAN_FAULTS)/held_output.v
	@$(call bench_build,reset_tb,$(SCAN_FAULTS)/held_output.v,$(SCAN_FAULTS))
	@$(call must_fail,held_output_reset,control outputs unknown,\
	  $(call bench_run,reset_tb,$(SCAN_FAULTS),,reset: PASS))
