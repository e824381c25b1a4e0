# Layout figures of a finished database

DB          ?= build/sdeq/final.odb
SPEF_SS     ?= build/sdeq/final.spef
FIGURES_DIR ?= build/figures

CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT      ?= 80
PLACEMENT_LABEL       ?= $(DB)
ROUTED_LABEL          ?= $(DB)

# The figures take 4 threads whatever THREADS gives the stages.
FIGURES_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: clock-figures cell-figures placement-picture routed-picture port-figures

# Both targets read the files that they are named and build neither, so a
# missing database or SPEF stops them. An empty SPEF_SS leaves the wires
# without parasitics, which only suits a database before extraction. The old
# figures are removed first, so that a crash leaves none behind.
clock-figures:
	mkdir -p $(FIGURES_DIR) && rm -f $(FIGURES_DIR)/clock_tree.txt
	INPUT=$(DB) SPEF=$(SPEF_SS) OUTPUT=$(FIGURES_DIR)/clock_tree.txt MACRO_CLOCK_PINS="$(MACRO_CLOCK_PINS)" \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(FIGURES_OPENROAD) scripts/figures/clock_tree.tcl 2>&1 | tee $(FIGURES_DIR)/clock_tree.log

cell-figures:
	mkdir -p $(FIGURES_DIR) && rm -f $(FIGURES_DIR)/cells.txt
	INPUT=$(DB) OUTPUT=$(FIGURES_DIR)/cells.txt SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) \
	  $(FIGURES_OPENROAD) scripts/figures/cells.tcl 2>&1 | tee $(FIGURES_DIR)/cells.log

# The placement picture is drawn from a dump of the database, in ImageMagick's
# own vector format. The dump walks the database alone, so it takes one thread.
placement-picture:
	mkdir -p $(FIGURES_DIR) && rm -f $(FIGURES_DIR)/placement.txt $(FIGURES_DIR)/placement.mvg $(FIGURES_DIR)/placement.png
	INPUT=$(DB) OUTPUT=$(FIGURES_DIR)/placement.txt openroad -no_init -no_splash -threads 1 -exit \
	  scripts/figures/placement_picture.tcl 2>&1 | tee $(FIGURES_DIR)/placement.log
	python3 scripts/figures/placement_picture.py dump=$(FIGURES_DIR)/placement.txt \
	  mvg=$(FIGURES_DIR)/placement.mvg label="$(PLACEMENT_LABEL)" 2>&1 | tee -a $(FIGURES_DIR)/placement.log
	magick -limit thread 2 mvg:$(FIGURES_DIR)/placement.mvg -depth 8 $(FIGURES_DIR)/placement.png
	@echo "placement: picture in $(FIGURES_DIR)/placement.png"

# The routed picture is drawn the same way, from the signal wires, the upper
# supply straps and the SRAMs. The translucent wires blend into some ten
# thousand colours, so the picture is cut to a palette of 256 without dither,
# which shrinks the PNG to about a third with no visible change.
routed-picture:
	mkdir -p $(FIGURES_DIR) && rm -f $(FIGURES_DIR)/routed.txt $(FIGURES_DIR)/routed.mvg $(FIGURES_DIR)/routed.png
	INPUT=$(DB) OUTPUT=$(FIGURES_DIR)/routed.txt openroad -no_init -no_splash -threads 1 -exit \
	  scripts/figures/routed_picture.tcl 2>&1 | tee $(FIGURES_DIR)/routed.log
	python3 scripts/figures/routed_picture.py dump=$(FIGURES_DIR)/routed.txt \
	  mvg=$(FIGURES_DIR)/routed.mvg label="$(ROUTED_LABEL)" 2>&1 | tee -a $(FIGURES_DIR)/routed.log
	magick -limit thread 2 mvg:$(FIGURES_DIR)/routed.mvg +dither -colors 256 -depth 8 PNG8:$(FIGURES_DIR)/routed.png
	@echo "routed: picture in $(FIGURES_DIR)/routed.png"

# Worst setup and hold slack of the port paths by interface at SS and at FF,
# one corner a session, with the functional sign-off SDC as the hand-off
# writes it and the flow's extraction.
port-figures: $(FIGURES_DIR)/port_slack_ss.txt $(FIGURES_DIR)/port_slack_ff.txt

$(FIGURES_DIR)/port_slack_%.txt: $(BUILD_DIR)/handoff/$(DESIGN)_func.sdc FORCE
	mkdir -p $(FIGURES_DIR) && rm -f $@
	INPUT=$(DB) SPEF=$(SPEF_SS) SDC=$< OUTPUT=$@ CORNER_LIBS="$(if $(filter ss,$*),$(SLOW_LIBS),$(FAST_LIBS))" \
	  $(FIGURES_OPENROAD) scripts/figures/port_slack.tcl 2>&1 | tee $(@:.txt=.log)
	@test -s $@
