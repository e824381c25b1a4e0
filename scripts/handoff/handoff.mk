# Hand-off views of the hard macro

HANDOFF_CONFIG  ?= signoff/sdeq.toml
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_WORK    ?= $(BUILD_DIR)/handoff_work
HANDOFF_CHECK    = $(HANDOFF_WORK)/check
HANDOFF_FAULTS   = $(HANDOFF_WORK)/faults
POWER_DIR       ?= build/power
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
FINAL_NETLIST    = $(BUILD_DIR)/final.v
FINAL_SPEF       = $(BUILD_DIR)/final.spef
SUPPLIES         = VDD VSS
POWER_WINDOWS    = full idle partial

# the pin, the layer with its gap in um, the layer that loses an obstruction,
# and the arc that handoff-faults spoil
HANDOFF_FAULT_PIN ?= s_axis_a_tvalid
HANDOFF_FAULT_ARC ?= s_axis_a_tvalid setup_rising 20
HANDOFF_FAULT_GAP ?= M3 1.0
HANDOFF_FAULT_DROP ?= M4

# The routing trial: the abstract it routes to, the ring of die around the
# block in um (a multiple of 8.64 um keeps every layer's tracks on the
# block's), the nets that cross the block, the signal pins the abstract must
# have, and the opening at each pin in um across it and past its inner end.
HANDOFF_ROUTE_LEF      ?= views/$(DESIGN).lef
HANDOFF_ROUTE_RING     ?= 25.92
HANDOFF_ROUTE_CROSSING ?= 16
HANDOFF_ROUTE_PINS     ?= 204
HANDOFF_ROUTE_OPENING  ?= 0.072 0.048
HANDOFF_ROUTE_THREADS  ?= 4
HANDOFF_ROUTE           = $(HANDOFF_WORK)/route
HANDOFF_ROUTE_FAULT     = $(HANDOFF_WORK)/route_fault

HANDOFF_LEF   = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBS  = $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ss_early.lib \
  $(HANDOFF_DIR)/$(DESIGN)_ff.lib $(HANDOFF_DIR)/$(DESIGN)_ff_early.lib
HANDOFF_POWER = $(foreach window,$(POWER_WINDOWS),$(HANDOFF_DIR)/power/$(window).power.txt \
  $(HANDOFF_DIR)/power/$(window).vcd.gz) $(HANDOFF_DIR)/power/ratios.txt $(HANDOFF_DIR)/power/units.txt
HANDOFF_FILES = $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v \
  $(HANDOFF_DIR)/$(DESIGN)_ss.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef \
  $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc $(HANDOFF_POWER)
HANDOFF_SDC_FILES = $(HANDOFF_CONFIG) $(wildcard constraints/*/*.sdc) scripts/handoff/mode_sdc.py

.PHONY: handoff handoff-views handoff-check handoff-faults handoff-route handoff-route-fault content-sums

# The views are made from the final database, SPEF and GDS as the flow left
# them, and from the power flow's reports on the same netlist. This target
# starts neither: run make gds and the power flow first.
handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs du -h | sed 's/^/  /'

# the abstract and the timing views alone, which need no power reports
handoff-views: $(HANDOFF_LEF) $(HANDOFF_LIBS)

# Content stamps of the flow's files that each view reads. The stage rules
# are not named here, so that the views never start the flow.
$(STAMPS)/handoff_lef.sha: FORCE
	@flow/scripts/stamp.sh $@ $(FINAL_DB) scripts/handoff/abstract.tcl -- $(SUPPLIES)

$(STAMPS)/handoff_ss.sha: FORCE | $(HANDOFF_WORK)/view_func.sdc
	@flow/scripts/stamp.sh $@ $(FINAL_DB) $(FINAL_SPEF) $(HANDOFF_WORK)/view_func.sdc $(SLOW_LIBS) $(MACRO_LIBS) \
	  scripts/handoff/timing_model.tcl scripts/handoff/finish_liberty.py scripts/handoff/early_view.py \
  flow/scripts/common.tcl \
	  -- $(ASYNC_INPUTS) $(SUPPLIES)

$(STAMPS)/handoff_ff.sha: FORCE | $(HANDOFF_WORK)/view_func.sdc
	@flow/scripts/stamp.sh $@ $(FINAL_DB) $(FINAL_SPEF) $(HANDOFF_WORK)/view_func.sdc $(FAST_LIBS) $(MACRO_LIBS) \
	  scripts/handoff/timing_model.tcl scripts/handoff/finish_liberty.py scripts/handoff/early_view.py \
  flow/scripts/common.tcl \
	  -- $(ASYNC_INPUTS) $(SUPPLIES)

$(STAMPS)/handoff_gds.sha: FORCE
	@flow/scripts/stamp.sh $@ $(FINAL_GDS)

# each sign-off mode's SDC as one file
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_SDC_FILES)
	@mkdir -p $(@D)
	python3 scripts/handoff/mode_sdc.py $(HANDOFF_CONFIG) $* $@

# The timing views' SDC: the functional one without driving cells and loads.
# The block's own port figures keep the loads, to be compared at them.
$(HANDOFF_WORK)/view_func.sdc: $(HANDOFF_SDC_FILES)
	@mkdir -p $(@D)
	python3 scripts/handoff/mode_sdc.py $(HANDOFF_CONFIG) func $@ --without set_driving_cell set_load

$(HANDOFF_WORK)/block_func.sdc: $(HANDOFF_SDC_FILES)
	@mkdir -p $(@D)
	python3 scripts/handoff/mode_sdc.py $(HANDOFF_CONFIG) func $@ --without set_driving_cell

# abstract
$(HANDOFF_LEF): $(STAMPS)/handoff_lef.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: abstract of $(FINAL_DB)"
	@start=$$SECONDS && INPUT=$(FINAL_DB) OUTPUT=$@ SUPPLIES="$(SUPPLIES)" $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }; \
	  grep '^abstract' $(HANDOFF_WORK)/abstract.log && echo "handoff: abstract in $$((SECONDS - start)) s"

# Timing views, each corner in a session of its own, and beside each the
# early view with the earliest clock-to-output, for a top's min delays. The
# platform has one set of extraction rules, so both corners read the same SPEF.
$(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ss_early.lib &: $(STAMPS)/handoff_ss.sha
	@$(call timing_view,ss,$(SLOW_LIBS),SS)

$(HANDOFF_DIR)/$(DESIGN)_ff.lib $(HANDOFF_DIR)/$(DESIGN)_ff_early.lib &: $(STAMPS)/handoff_ff.sha
	@$(call timing_view,ff,$(FAST_LIBS),FF)

# $(call timing_view,TAG,CELL_LIBS,CORNER)
timing_view = mkdir -p $(@D) $(HANDOFF_WORK) && echo "handoff: $(3) timing view" && start=$$SECONDS && \
  LIBS="$(2) $(MACRO_LIBS)" INPUT=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(HANDOFF_WORK)/view_func.sdc \
  LIBRARY=$(DESIGN)_$(1) OUTPUT=$(HANDOFF_WORK)/$(DESIGN)_$(1).raw.lib ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1).tsv \
  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_WORK)/timing_$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/timing_$(1).log; exit 1; }; \
  grep -E '^(Found|timing model)' $(HANDOFF_WORK)/timing_$(1).log; \
  python3 scripts/handoff/finish_liberty.py $(HANDOFF_WORK)/$(DESIGN)_$(1).raw.lib $(HANDOFF_DIR)/$(DESIGN)_$(1).lib \
    --power $(word 1,$(SUPPLIES)) --ground $(word 2,$(SUPPLIES)) --async-inputs $(ASYNC_INPUTS) \
    --comment "$(DESIGN), mode func, $(3) corner, extracted parasitics" && \
  python3 scripts/handoff/early_view.py $(HANDOFF_DIR)/$(DESIGN)_$(1).lib $(HANDOFF_WORK)/arrivals_$(1).tsv \
    $(HANDOFF_DIR)/$(DESIGN)_$(1)_early.lib && \
  echo "handoff: $(3) timing views in $$((SECONDS - start)) s"

# layout, netlist and parasitics as the flow wrote them
$(HANDOFF_DIR)/$(DESIGN).gds: $(STAMPS)/handoff_gds.sha
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_ss.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# The power flow's reports are taken only if they are newer than the netlist,
# since older ones belong to another run.
$(HANDOFF_DIR)/power/%.txt: $(POWER_DIR)/%.txt $(FINAL_NETLIST)
	@mkdir -p $(@D)
	@if [ ! $< -nt $(FINAL_NETLIST) ]; then \
	  echo "handoff: $< is older than $(FINAL_NETLIST); run the power flow on this netlist"; exit 1; fi
	cp $< $@

$(HANDOFF_DIR)/power/%.vcd.gz: $(POWER_DIR)/%.window.vcd $(FINAL_NETLIST)
	@mkdir -p $(@D)
	@if [ ! $< -nt $(FINAL_NETLIST) ]; then \
	  echo "handoff: $< is older than $(FINAL_NETLIST); run the power flow on this netlist"; exit 1; fi
	@start=$$SECONDS && gzip -1 -n -c $< > $@.part && mv $@.part $@ && \
	  echo "handoff: $(@F) from $< in $$((SECONDS - start)) s"

# Check the views against the handed-off netlist and against the block's own
# timing at its ports, from the routed database at each corner.
handoff-check: $(HANDOFF_CHECK)/lef.tsv $(HANDOFF_CHECK)/view_ss.tsv $(HANDOFF_CHECK)/view_ff.tsv \
  $(HANDOFF_DIR)/$(DESIGN).gds
	python3 -B scripts/handoff/check_views.py --design $(DESIGN) --ports $(HANDOFF_CHECK)/ports.tsv \
	  --async-inputs $(ASYNC_INPUTS) --lef $(HANDOFF_CHECK)/lef.tsv --straps $(HANDOFF_CHECK)/straps.tsv \
	  $(call check_corners,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,$(HANDOFF_DIR)/$(DESIGN)_ss_early.lib,$(HANDOFF_CHECK)/view_ss.tsv) \
	  2>&1 | tee $(HANDOFF_CHECK)/views.log
	$(call check_openings,$(HANDOFF_LEF),$(HANDOFF_DIR)/$(DESIGN).gds) 2>&1 | tee $(HANDOFF_CHECK)/openings.log

# The abstract's pin openings against the block's metal in its GDS:
# $(call check_openings,LEF,GDS)
check_openings = $${PYTHON_EXE:-python3} -B scripts/handoff/check_openings.py $(1) $(2) --design $(DESIGN) \
  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp

# both corners' arguments, with the SS views given:
# $(call check_corners,SS LIBERTY,SS EARLY LIBERTY,SS VIEW FIGURES)
check_corners = --corner SS $(1) $(2) $(3) $(HANDOFF_CHECK)/block_ss.tsv \
  --corner FF $(HANDOFF_DIR)/$(DESIGN)_ff.lib $(HANDOFF_DIR)/$(DESIGN)_ff_early.lib \
    $(HANDOFF_CHECK)/view_ff.tsv $(HANDOFF_CHECK)/block_ff.tsv

$(HANDOFF_CHECK)/ports.tsv: $(HANDOFF_DIR)/$(DESIGN).v scripts/handoff/ports.py
	@mkdir -p $(@D)
	python3 scripts/handoff/ports.py $< --module $(DESIGN) --ports $@ --wrapper $(HANDOFF_CHECK)/wrapper.v

$(HANDOFF_CHECK)/lef.tsv: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_CHECK)/ports.tsv $(HANDOFF_CHECK)/block_ss.tsv \
  scripts/handoff/check_lef.tcl
	@echo "handoff: loading $(HANDOFF_LEF) and the timing views in OpenROAD"
	@$(call check_lef,$(HANDOFF_LEF),$@) || { tail -20 $(@:.tsv=.log); exit 1; }
	@grep '^check lef' $(@:.tsv=.log)

# $(call check_lef,LEF,OUTPUT)
check_lef = LEF=$(1) VIEW_SS=$(HANDOFF_DIR)/$(DESIGN)_ss.lib VIEW_SS_EARLY=$(HANDOFF_DIR)/$(DESIGN)_ss_early.lib \
  VIEW_FF=$(HANDOFF_DIR)/$(DESIGN)_ff.lib VIEW_FF_EARLY=$(HANDOFF_DIR)/$(DESIGN)_ff_early.lib \
  BLOCK=$(HANDOFF_CHECK)/block_ss.tsv WRAPPER=$(HANDOFF_CHECK)/wrapper.v OUTPUT=$(2) \
  $(HANDOFF_OPENROAD) scripts/handoff/check_lef.tcl > $(2:.tsv=.log) 2>&1

# The block's own figures follow its timing view, which is made again
# whenever the database, the SPEF or the cell views change.
$(HANDOFF_CHECK)/block_ss.tsv: $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_WORK)/block_func.sdc scripts/handoff/block_ports.tcl
	@$(call block_ports,ss,$(SLOW_LIBS),STRAPS=$(HANDOFF_CHECK)/straps.tsv SUPPLIES="$(SUPPLIES)")

$(HANDOFF_CHECK)/block_ff.tsv: $(HANDOFF_DIR)/$(DESIGN)_ff.lib $(HANDOFF_WORK)/block_func.sdc scripts/handoff/block_ports.tcl
	@$(call block_ports,ff,$(FAST_LIBS),)

# $(call block_ports,TAG,CELL_LIBS,MORE_ENVIRONMENT)
block_ports = mkdir -p $(@D) && echo "handoff: port timing of $(FINAL_DB) at $(1)" && start=$$SECONDS && \
  LIBS="$(2) $(MACRO_LIBS)" INPUT=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(HANDOFF_WORK)/block_func.sdc \
  OUTPUT=$@.part $(3) $(HANDOFF_OPENROAD) scripts/handoff/block_ports.tcl > $(@:.tsv=.log) 2>&1 \
  || { tail -20 $(@:.tsv=.log); exit 1; }; \
  grep '^block ports' $(@:.tsv=.log) && mv $@.part $@ && echo "handoff: port timing at $(1) in $$((SECONDS - start)) s"

$(HANDOFF_CHECK)/view_%.tsv: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%_early.lib \
  $(HANDOFF_CHECK)/block_%.tsv $(HANDOFF_CHECK)/ports.tsv scripts/handoff/view_ports.tcl
	@$(call view_ports,$<,$(HANDOFF_CHECK)/block_$*.tsv,$@,$(if $(filter ss,$*),$(SLOW_LIBS),$(FAST_LIBS)),$(word 2,$^))

# $(call view_ports,LIBERTY,BLOCK FIGURES,OUTPUT,CELL_LIBS,EARLY LIBERTY)
view_ports = echo "handoff: port timing of $(1) and $(5) in OpenSTA" && \
  LIBS="$(4) $(MACRO_LIBS)" VIEW=$(1) VIEW_EARLY=$(5) BLOCK=$(2) WRAPPER=$(HANDOFF_CHECK)/wrapper.v OUTPUT=$(3) \
  sta -no_init -no_splash -exit scripts/handoff/view_ports.tcl > $(3:.tsv=.log) 2>&1 \
  || { tail -20 $(3:.tsv=.log); exit 1; }; grep '^view ports' $(3:.tsv=.log)

# A spoiled view must fail the check. The LEF faults: one pin left out, a gap
# in one layer, an obstruction beside a pin, one over a strap, and one band
# obstruction left out so that an opening grows. The GDS fault: a wire laid
# beside one pin inside its opening. The Liberty faults: the SS
# view with one arc moved, and an SS early view that holds the latest
# clock-to-output, which also parts OpenSTA's arrivals from OpenROAD's. Each
# reuses the block's figures, and a spoiled LEF may also stop the link in
# OpenROAD after its figures are written.
handoff-faults: $(HANDOFF_CHECK)/lef.tsv $(HANDOFF_CHECK)/view_ss.tsv $(HANDOFF_CHECK)/view_ff.tsv \
  $(HANDOFF_DIR)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_FAULTS) && rm -f $(HANDOFF_FAULTS)/*.tsv
	@$(call lef_fault,pin,lef-pin $(HANDOFF_FAULT_PIN),LEF has no port $(HANDOFF_FAULT_PIN))
	@$(call lef_fault,gap,lef-gap $(HANDOFF_FAULT_GAP),LEF: $(word 1,$(HANDOFF_FAULT_GAP)): only)
	@$(call lef_fault,narrow,lef-narrow $(HANDOFF_FAULT_PIN),pin $(HANDOFF_FAULT_PIN) has no opening of)
	@$(call lef_fault,strap,lef-strap $(word 1,$(SUPPLIES)),strap pin shapes lie under an obstruction)
	@$(call lef_fault,drop,lef-drop $(HANDOFF_FAULT_DROP),um past the pin)
	$${PYTHON_EXE:-python3} scripts/handoff/plant_fault.py gds-metal $(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN).gds \
	  $(HANDOFF_FAULTS)/metal.gds $(HANDOFF_FAULT_PIN) $(DESIGN) $(PLATFORM_DIR)/KLayout/asap7.lyp
	@if $(call check_openings,$(HANDOFF_LEF),$(HANDOFF_FAULTS)/metal.gds) > $(HANDOFF_FAULTS)/gds_metal.log 2>&1; then \
	  echo "fault: gds_metal: MISSED, the check passed (log $(HANDOFF_FAULTS)/gds_metal.log)"; exit 1; \
	elif grep -q -- 'in the opening of pin $(HANDOFF_FAULT_PIN) ' $(HANDOFF_FAULTS)/gds_metal.log; then \
	  echo "fault: gds_metal: caught"; grep -- 'opening of pin' $(HANDOFF_FAULTS)/gds_metal.log | head -3 | sed 's/^/  /'; \
	else \
	  echo "fault: gds_metal: FAILED for another reason (log $(HANDOFF_FAULTS)/gds_metal.log)"; \
	  tail -5 $(HANDOFF_FAULTS)/gds_metal.log; exit 1; \
	fi
	python3 scripts/handoff/plant_fault.py liberty-arc $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_FAULTS)/arc_ss.lib \
	  $(HANDOFF_FAULT_ARC)
	@$(call view_ports,$(HANDOFF_FAULTS)/arc_ss.lib,$(HANDOFF_CHECK)/block_ss.tsv,$(HANDOFF_FAULTS)/arc_view_ss.tsv,$(SLOW_LIBS),$(HANDOFF_DIR)/$(DESIGN)_ss_early.lib)
	@$(call must_fail_view,liberty_arc,SS: setup $(word 1,$(HANDOFF_FAULT_ARC)),\
	  --lef $(HANDOFF_CHECK)/lef.tsv $(call check_corners,$(HANDOFF_FAULTS)/arc_ss.lib,\
	    $(HANDOFF_DIR)/$(DESIGN)_ss_early.lib,$(HANDOFF_FAULTS)/arc_view_ss.tsv))
	python3 scripts/handoff/plant_fault.py liberty-late $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_FAULTS)/late_ss_early.lib
	@$(call view_ports,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,$(HANDOFF_CHECK)/block_ss.tsv,$(HANDOFF_FAULTS)/late_view_ss.tsv,$(SLOW_LIBS),$(HANDOFF_FAULTS)/late_ss_early.lib)
	@$(call must_fail_view,liberty_late,SS: earliest_output,\
	  --lef $(HANDOFF_CHECK)/lef.tsv $(call check_corners,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,\
	    $(HANDOFF_FAULTS)/late_ss_early.lib,$(HANDOFF_FAULTS)/late_view_ss.tsv))
	@$(call must_fail_view,liberty_late_openroad,arrivals differ from OpenSTA,\
	  --lef $(HANDOFF_CHECK)/lef.tsv $(call check_corners,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,\
	    $(HANDOFF_FAULTS)/late_ss_early.lib,$(HANDOFF_FAULTS)/late_view_ss.tsv))

# a spoiled LEF, read by OpenROAD, that must fail: $(call lef_fault,NAME,PLANT COMMAND AND ARGUMENTS,TEXT)
lef_fault = python3 scripts/handoff/plant_fault.py $(word 1,$(2)) $(HANDOFF_LEF) $(HANDOFF_FAULTS)/$(1).lef \
    $(wordlist 2,9,$(2)) && \
  { $(call check_lef,$(HANDOFF_FAULTS)/$(1).lef,$(HANDOFF_FAULTS)/$(1)_lef.tsv); \
    grep '^check lef' $(HANDOFF_FAULTS)/$(1)_lef.log; } && \
  $(call must_fail_view,lef_$(1),$(3),--lef $(HANDOFF_FAULTS)/$(1)_lef.tsv \
    $(call check_corners,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,$(HANDOFF_DIR)/$(DESIGN)_ss_early.lib,$(HANDOFF_CHECK)/view_ss.tsv))

# a check that must fail and name the fault: $(call must_fail_view,NAME,TEXT,ARGUMENTS)
must_fail_view = if python3 -B scripts/handoff/check_views.py --design $(DESIGN) --ports $(HANDOFF_CHECK)/ports.tsv \
    --async-inputs $(ASYNC_INPUTS) --straps $(HANDOFF_CHECK)/straps.tsv $(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
    echo "fault: $(1): MISSED, the check passed (log $(HANDOFF_FAULTS)/$(1).log)"; exit 1; \
  elif grep -q -- '$(2)' $(HANDOFF_FAULTS)/$(1).log; then \
    echo "fault: $(1): caught"; grep -- '$(2)' $(HANDOFF_FAULTS)/$(1).log | head -3 | sed 's/^/  /'; \
  else \
    echo "fault: $(1): FAILED for another reason (log $(HANDOFF_FAULTS)/$(1).log)"; \
    tail -5 $(HANDOFF_FAULTS)/$(1).log; exit 1; \
  fi

# Route a top level over the abstract with OpenROAD: the block fixed in a
# ring of die, every signal pin wired to a pin on the nearest die edge, and
# nets from the west edge to the east that must cross the block on M8 and
# M9. The top has no supply routing. It reads the abstract and the platform
# only, and stops on overflow, a router marker, a term that its net's wires
# do not reach, or a wire inside the outline on M1 to M7 outside a pin's
# opening or under an obstruction.
handoff-route:
	@mkdir -p $(HANDOFF_ROUTE)
	@$(call top_route,$(HANDOFF_ROUTE_LEF),$(HANDOFF_ROUTE)) 2>&1 | tee $(HANDOFF_ROUTE)/trial.txt

# The trial must fail on an abstract with one pin's opening closed, and name
# that pin: the router then finds no access point on it, or reaches it under
# the obstruction, since it may wire a block's pin through the block's own
# obstruction.
handoff-route-fault:
	@mkdir -p $(HANDOFF_ROUTE_FAULT)
	python3 scripts/handoff/plant_fault.py lef-close $(HANDOFF_ROUTE_LEF) $(HANDOFF_ROUTE_FAULT)/closed.lef \
	  $(HANDOFF_FAULT_PIN) $(HANDOFF_ROUTE_OPENING)
	@if $(call top_route,$(HANDOFF_ROUTE_FAULT)/closed.lef,$(HANDOFF_ROUTE_FAULT)) 2>&1 | tee $(HANDOFF_ROUTE_FAULT)/trial.txt; then \
	  echo "fault: route_close: MISSED, the trial passed (log $(HANDOFF_ROUTE_FAULT)/trial.txt)"; exit 1; \
	elif grep -F -- 'route: FAIL' $(HANDOFF_ROUTE_FAULT)/trial.txt | grep -F -q -e 'block pin $(HANDOFF_FAULT_PIN) ' -e 'block pin $(HANDOFF_FAULT_PIN))'; then \
	  echo "fault: route_close: caught"; grep -F -- 'route: FAIL' $(HANDOFF_ROUTE_FAULT)/trial.txt | sed 's/^/  /'; \
	else \
	  echo "fault: route_close: FAILED for another reason (log $(HANDOFF_ROUTE_FAULT)/trial.txt)"; \
	  grep -F -- 'route: FAIL' $(HANDOFF_ROUTE_FAULT)/trial.txt | head -5; exit 1; \
	fi

# $(call top_route,LEF,FOLDER)
top_route = python3 -B scripts/handoff/top_route.py $(1) $(2) --design $(DESIGN) --pins $(HANDOFF_ROUTE_PINS) \
  --ring $(HANDOFF_ROUTE_RING) --crossing $(HANDOFF_ROUTE_CROSSING) --opening $(HANDOFF_ROUTE_OPENING) \
  --threads $(HANDOFF_ROUTE_THREADS)

# Checksums of the final GDS, SPEF and netlist without the time of writing,
# so that the layout of two runs can be compared byte for byte.
content-sums:
	python3 -B scripts/handoff/content_sums.py --gds $(FINAL_GDS) --spef $(FINAL_SPEF) --plain $(FINAL_NETLIST)
