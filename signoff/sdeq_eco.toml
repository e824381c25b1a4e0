# Space-diversity equalizer (sdeq), release 1.2: the saturation-count ECO on release 1.1
include = "signoff/sdeq_eco.limits.toml"
design = "build/sdeq_eco/src/design.json"
# The gate-level runs and the routed checks of 120,000 cells take longer than
# the tool's default time-outs; this triples each.
patience = 3

# equivalence against the patched RTL resynthesized with the release's settings
[files]
synth = "build/sdeq_eco/1_synth.v"
odb = "build/sdeq_eco/final.odb"
gds = "build/sdeq_eco/final.gds"

# functional operation; the first mode is the main one
[[mode]]
name = "func"
sdc = [
  "constraints/func/clocks.sdc",
  "constraints/func/test.sdc",
  "constraints/func/loads.sdc",
  "constraints/func/axis_ports.sdc",
  "constraints/func/apb_ports.sdc",
  "constraints/func/scan_ports.sdc",
  "constraints/func/resets.sdc",
  "constraints/func/crossings.sdc",
]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = [
  "constraints/shift/clocks.sdc",
  "constraints/shift/test.sdc",
  "constraints/shift/loads.sdc",
  "constraints/shift/ports.sdc",
  "constraints/shift/resets.sdc",
  "constraints/shift/crossings.sdc",
]

# The specification's port entries for functional operation name the
# streams and APB. Every other port there (clocks, resets, test and scan pins)
# has the same driver and load as they do, and no budget: the resets and the
# scan pins are bounded by set_max_delay, and test_mode and scan_en are held.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# deskew memories
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# traceback banks
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement, which rewires scan_out from the RTL's tie-off"

# resets, in functional operation through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage reset synchronizer in each clock domain"

# In scan shift test_mode bypasses the synchronizers, so each reset pin
# reaches its registers directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, and the tester changes the resets only while the clocks are stopped"

# request, acknowledge and reset-state toggles
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_cfg_cdc.*stage1_q*", "u_status_cdc.*stage1_q*"]
reason = "each toggle enters a two-stage synchronizer of the crossing units"

# Words held while their request crosses. Synthesis names the held
# registers after the nets that they drive: the configuration word and the
# two clear bits (held_word, held_clear, held_clip_clear), the status value (value_q) and the coefficient
# select (select_q, partly coef_tap).
[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_word", "u_cfg_cdc.cfg_clear", "u_cfg_cdc.cfg_clip_clear", "u_status_cdc.index_q*", "u_status_cdc.select_q*",
        "u_status_cdc.coef_tap", "u_status_cdc.read_data"]
reason = "the configuration word, the status read's index and select, and the status value are held in their own domain and taken in the other only behind a synchronized request or acknowledge"

# unused port bits
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "bits 31:27 of the output beat are zero by the specification's output format"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, and the interface ignores the byte address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB port takes each transfer in its setup phase and answers in the access phase, so the access strobe carries nothing that it uses"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[31]"]
reason = "no writable register has a bit 15 or 31 (LOCK uses 14:0 and 30:16, TAP_EN 6:0 and 14:8)"

# The views that chip integration receives, committed from the release run;
# make handoff-views builds them again from the final database before the
# sign-off command runs.
[[rebuilt]]
committed = "views/sdeq.lef"
built = "build/sdeq/handoff/sdeq.lef"

[[rebuilt]]
committed = "views/sdeq_*.lib"
built = "build/sdeq/handoff/sdeq_*.lib"

# The ECO starts from release 1.1's final database. Only its own cells may
# differ, by group:
# - the count: u_output.clip, its increment and full-scale compare
#   (u_output.eco_*), and its clock gate u_output.u_clip_gate
# - the clear bit: u_cfg_cdc.clip_pending_q, u_cfg_cdc.cfg_clip_clear and
#   their logic (u_cfg_cdc.eco_*)
# - the APB decode and read response: u_apb.eco_* in place of the decode
#   and response cells that they replace
# - the readback select: u_status_cdc.eco_* in place of the select cells
#   that they replace
# - delay cells on the new scan links (*.eco_scan_delay*)
[frozen]
start = "build/sdeq/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["u_output.clip*", "u_output.eco_*", "u_output.u_clip_gate*",
          "u_cfg_cdc.clip_pending_q", "u_cfg_cdc.cfg_clip_clear*", "u_cfg_cdc.eco_*",
          "u_apb.eco_*", "u_status_cdc.eco_*", "*.eco_scan_delay*"]
reason = "the saturation count and its clock gate, the clear bit's registers, the APB decode and response and the readback select of release 1.2, and delay cells on the new scan links"

# the change's size, set before the stage ran: about 20 registers, one
# clock gate and the copied cones (695 cells in the first derivation)
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
