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
built = "build/sdeq_eco/handoff/sdeq.lef"

[[rebuilt]]
committed = "views/sdeq_*.lib"
built = "build/sdeq_eco/handoff/sdeq_*.lib"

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
# begin: generated by eco/scripts/frozen_except.py from the ECO stage's reports
except = [
  # new registers, clock gates and the clock buffers behind the gates, under the patched RTL's names
  "u_cfg_cdc.cfg_clear$_DFF_P_", "u_cfg_cdc.cfg_clip_clear$_DFF_P_", "u_cfg_cdc.clip_pending_q",
  "u_cfg_cdc.down_q", "u_cfg_cdc.drain_q", "u_cfg_cdc.echo_q", "u_output.clip[0]",
  "u_output.clip[10]", "u_output.clip[11]", "u_output.clip[12]", "u_output.clip[13]",
  "u_output.clip[14]", "u_output.clip[15]", "u_output.clip[1]", "u_output.clip[2]",
  "u_output.clip[3]", "u_output.clip[4]", "u_output.clip[5]", "u_output.clip[6]",
  "u_output.clip[7]", "u_output.clip[8]", "u_output.clip[9]", "u_output.u_clip_gate.u_icg",
  "u_output.u_clip_gate.u_icg.u_clkbuf",
  # registers whose logic or clock enable the patch changes
  # the clear bit's registers, and the configuration crossing's reset report, absorbed requests and held data
  "u_cfg_cdc.ack_q", "u_cfg_cdc.cfg_clear$_DFF_P_", "u_cfg_cdc.cfg_clip_clear$_DFF_P_",
  "u_cfg_cdc.cfg_land$_SDFF_PP0_", "u_cfg_cdc.cfg_word[0]", "u_cfg_cdc.cfg_word[10]",
  "u_cfg_cdc.cfg_word[11]", "u_cfg_cdc.cfg_word[12]", "u_cfg_cdc.cfg_word[13]",
  "u_cfg_cdc.cfg_word[14]", "u_cfg_cdc.cfg_word[15]", "u_cfg_cdc.cfg_word[16]",
  "u_cfg_cdc.cfg_word[17]", "u_cfg_cdc.cfg_word[18]", "u_cfg_cdc.cfg_word[19]",
  "u_cfg_cdc.cfg_word[1]", "u_cfg_cdc.cfg_word[20]", "u_cfg_cdc.cfg_word[21]",
  "u_cfg_cdc.cfg_word[22]", "u_cfg_cdc.cfg_word[23]", "u_cfg_cdc.cfg_word[24]",
  "u_cfg_cdc.cfg_word[25]", "u_cfg_cdc.cfg_word[26]", "u_cfg_cdc.cfg_word[27]",
  "u_cfg_cdc.cfg_word[2]", "u_cfg_cdc.cfg_word[31]", "u_cfg_cdc.cfg_word[32]",
  "u_cfg_cdc.cfg_word[33]", "u_cfg_cdc.cfg_word[34]", "u_cfg_cdc.cfg_word[35]",
  "u_cfg_cdc.cfg_word[36]", "u_cfg_cdc.cfg_word[37]", "u_cfg_cdc.cfg_word[38]",
  "u_cfg_cdc.cfg_word[39]", "u_cfg_cdc.cfg_word[3]", "u_cfg_cdc.cfg_word[40]",
  "u_cfg_cdc.cfg_word[41]", "u_cfg_cdc.cfg_word[42]", "u_cfg_cdc.cfg_word[43]",
  "u_cfg_cdc.cfg_word[44]", "u_cfg_cdc.cfg_word[45]", "u_cfg_cdc.cfg_word[46]",
  "u_cfg_cdc.cfg_word[47]", "u_cfg_cdc.cfg_word[48]", "u_cfg_cdc.cfg_word[49]",
  "u_cfg_cdc.cfg_word[4]", "u_cfg_cdc.cfg_word[50]", "u_cfg_cdc.cfg_word[51]",
  "u_cfg_cdc.cfg_word[52]", "u_cfg_cdc.cfg_word[53]", "u_cfg_cdc.cfg_word[54]",
  "u_cfg_cdc.cfg_word[55]", "u_cfg_cdc.cfg_word[56]", "u_cfg_cdc.cfg_word[57]",
  "u_cfg_cdc.cfg_word[58]", "u_cfg_cdc.cfg_word[59]", "u_cfg_cdc.cfg_word[5]",
  "u_cfg_cdc.cfg_word[60]", "u_cfg_cdc.cfg_word[61]", "u_cfg_cdc.cfg_word[62]",
  "u_cfg_cdc.cfg_word[63]", "u_cfg_cdc.cfg_word[64]", "u_cfg_cdc.cfg_word[65]",
  "u_cfg_cdc.cfg_word[66]", "u_cfg_cdc.cfg_word[67]", "u_cfg_cdc.cfg_word[6]",
  "u_cfg_cdc.cfg_word[7]", "u_cfg_cdc.cfg_word[8]", "u_cfg_cdc.cfg_word[9]",
  "u_cfg_cdc.clear_pending_q", "u_cfg_cdc.core_down_q", "u_cfg_cdc.pending_q",
  "u_cfg_cdc.request_q", "u_cfg_cdc.u_echo_sync.stage1_q",
  # the APB decode of word 13, the read response, pready cleared a cycle ahead of the APB reset, and core reads started only when the last one is answered
  "u_apb.prdata[0]", "u_apb.prdata[10]", "u_apb.prdata[11]", "u_apb.prdata[12]",
  "u_apb.prdata[13]", "u_apb.prdata[14]", "u_apb.prdata[15]", "u_apb.prdata[16]",
  "u_apb.prdata[17]", "u_apb.prdata[18]", "u_apb.prdata[19]", "u_apb.prdata[1]",
  "u_apb.prdata[20]", "u_apb.prdata[21]", "u_apb.prdata[22]", "u_apb.prdata[23]",
  "u_apb.prdata[24]", "u_apb.prdata[25]", "u_apb.prdata[26]", "u_apb.prdata[27]",
  "u_apb.prdata[28]", "u_apb.prdata[29]", "u_apb.prdata[2]", "u_apb.prdata[30]",
  "u_apb.prdata[31]", "u_apb.prdata[3]", "u_apb.prdata[4]", "u_apb.prdata[5]", "u_apb.prdata[6]",
  "u_apb.prdata[7]", "u_apb.prdata[8]", "u_apb.prdata[9]", "u_apb.pready$_SDFF_PP0_",
  "u_apb.pslverr$_SDFFE_PP0P_", "u_apb.waiting_q",
  # the readback select of word 13, and the read crossing kept through a core reset
  "u_status_cdc.ack_q", "u_status_cdc.coef_tap[0]", "u_status_cdc.coef_tap[1]",
  "u_status_cdc.coef_tap[2]", "u_status_cdc.index_q[0]", "u_status_cdc.index_q[1]",
  "u_status_cdc.index_q[2]", "u_status_cdc.read_data[0]", "u_status_cdc.read_data[10]",
  "u_status_cdc.read_data[11]", "u_status_cdc.read_data[12]", "u_status_cdc.read_data[13]",
  "u_status_cdc.read_data[14]", "u_status_cdc.read_data[15]", "u_status_cdc.read_data[16]",
  "u_status_cdc.read_data[17]", "u_status_cdc.read_data[18]", "u_status_cdc.read_data[19]",
  "u_status_cdc.read_data[1]", "u_status_cdc.read_data[20]", "u_status_cdc.read_data[21]",
  "u_status_cdc.read_data[22]", "u_status_cdc.read_data[23]", "u_status_cdc.read_data[24]",
  "u_status_cdc.read_data[25]", "u_status_cdc.read_data[26]", "u_status_cdc.read_data[27]",
  "u_status_cdc.read_data[28]", "u_status_cdc.read_data[29]", "u_status_cdc.read_data[2]",
  "u_status_cdc.read_data[30]", "u_status_cdc.read_data[31]", "u_status_cdc.read_data[3]",
  "u_status_cdc.read_data[4]", "u_status_cdc.read_data[5]", "u_status_cdc.read_data[6]",
  "u_status_cdc.read_data[7]", "u_status_cdc.read_data[8]", "u_status_cdc.read_data[9]",
  "u_status_cdc.request_q", "u_status_cdc.select_q[3]", "u_status_cdc.select_q[4]",
  "u_status_cdc.waiting_q",
  # tready cleared a cycle ahead of the core reset, and the clear bit's new register
  "u_control.mismatch$_SDFF_PP0_", "u_control.ready$_SDFF_PP0_",
  # registers whose scan input a new link, a closed link or a delay cell on a release link now drives
  "u_cfg_cdc.u_request_sync.stage1_q", "u_output.m_axis_tvalid$_SDFF_PP0_",
  # cells of the replaced cones that drove nothing once the new cones were in
  # the clear bit's registers, and the configuration crossing's reset report, absorbed requests and held data
  "u_cfg_cdc.cell_100", "u_cfg_cdc.cell_101", "u_cfg_cdc.cell_102", "u_cfg_cdc.cell_103",
  "u_cfg_cdc.cell_104", "u_cfg_cdc.cell_106", "u_cfg_cdc.cell_107", "u_cfg_cdc.cell_108",
  "u_cfg_cdc.cell_109", "u_cfg_cdc.cell_110", "u_cfg_cdc.cell_111", "u_cfg_cdc.cell_115",
  "u_cfg_cdc.cell_117", "u_cfg_cdc.cell_118", "u_cfg_cdc.cell_119", "u_cfg_cdc.cell_120",
  "u_cfg_cdc.cell_121", "u_cfg_cdc.cell_122", "u_cfg_cdc.cell_123", "u_cfg_cdc.cell_124",
  "u_cfg_cdc.cell_125", "u_cfg_cdc.cell_126", "u_cfg_cdc.cell_128", "u_cfg_cdc.cell_129",
  "u_cfg_cdc.cell_130", "u_cfg_cdc.cell_131", "u_cfg_cdc.cell_132", "u_cfg_cdc.cell_133",
  "u_cfg_cdc.cell_134", "u_cfg_cdc.cell_135", "u_cfg_cdc.cell_136", "u_cfg_cdc.cell_137",
  "u_cfg_cdc.cell_139", "u_cfg_cdc.cell_140", "u_cfg_cdc.cell_141", "u_cfg_cdc.cell_142",
  "u_cfg_cdc.cell_143", "u_cfg_cdc.cell_144", "u_cfg_cdc.cell_145", "u_cfg_cdc.cell_146",
  "u_cfg_cdc.cell_147", "u_cfg_cdc.cell_148", "u_cfg_cdc.cell_149", "u_cfg_cdc.cell_150",
  "u_cfg_cdc.cell_151", "u_cfg_cdc.cell_152", "u_cfg_cdc.cell_153", "u_cfg_cdc.cell_154",
  "u_cfg_cdc.cell_155", "u_cfg_cdc.cell_156", "u_cfg_cdc.cell_157", "u_cfg_cdc.cell_158",
  "u_cfg_cdc.cell_159", "u_cfg_cdc.cell_160", "u_cfg_cdc.cell_162", "u_cfg_cdc.cell_163",
  "u_cfg_cdc.cell_165", "u_cfg_cdc.cell_166", "u_cfg_cdc.cell_167", "u_cfg_cdc.cell_168",
  "u_cfg_cdc.cell_169", "u_cfg_cdc.cell_170", "u_cfg_cdc.cell_171", "u_cfg_cdc.cell_173",
  "u_cfg_cdc.cell_177", "u_cfg_cdc.cell_5", "u_cfg_cdc.cell_6", "u_cfg_cdc.cell_72",
  "u_cfg_cdc.cell_74", "u_cfg_cdc.cell_75", "u_cfg_cdc.cell_76", "u_cfg_cdc.cell_77",
  "u_cfg_cdc.cell_78", "u_cfg_cdc.cell_79", "u_cfg_cdc.cell_80", "u_cfg_cdc.cell_81",
  "u_cfg_cdc.cell_82", "u_cfg_cdc.cell_84", "u_cfg_cdc.cell_85", "u_cfg_cdc.cell_86",
  "u_cfg_cdc.cell_87", "u_cfg_cdc.cell_88", "u_cfg_cdc.cell_89", "u_cfg_cdc.cell_90",
  "u_cfg_cdc.cell_91", "u_cfg_cdc.cell_92", "u_cfg_cdc.cell_93", "u_cfg_cdc.cell_95",
  "u_cfg_cdc.cell_96", "u_cfg_cdc.cell_97", "u_cfg_cdc.cell_98", "u_cfg_cdc.cell_99",
  "u_cfg_cdc.cfg_clear$_SDFF_PP0_", "u_cfg_cdc.core_link$_SDFF_PP0_", "u_cfg_cdc.seen_q",
  # the APB decode of word 13, the read response, pready cleared a cycle ahead of the APB reset, and core reads started only when the last one is answered
  "u_apb.cell_101", "u_apb.cell_103", "u_apb.cell_104", "u_apb.cell_105", "u_apb.cell_106",
  "u_apb.cell_107", "u_apb.cell_108", "u_apb.cell_109", "u_apb.cell_110", "u_apb.cell_112",
  "u_apb.cell_113", "u_apb.cell_114", "u_apb.cell_115", "u_apb.cell_116", "u_apb.cell_117",
  "u_apb.cell_119", "u_apb.cell_120", "u_apb.cell_121", "u_apb.cell_122", "u_apb.cell_123",
  "u_apb.cell_124", "u_apb.cell_125", "u_apb.cell_126", "u_apb.cell_127", "u_apb.cell_128",
  "u_apb.cell_129", "u_apb.cell_130", "u_apb.cell_131", "u_apb.cell_132", "u_apb.cell_133",
  "u_apb.cell_134", "u_apb.cell_136", "u_apb.cell_137", "u_apb.cell_138", "u_apb.cell_139",
  "u_apb.cell_141", "u_apb.cell_142", "u_apb.cell_143", "u_apb.cell_144", "u_apb.cell_145",
  "u_apb.cell_146", "u_apb.cell_148", "u_apb.cell_149", "u_apb.cell_150", "u_apb.cell_151",
  "u_apb.cell_152", "u_apb.cell_153", "u_apb.cell_154", "u_apb.cell_155", "u_apb.cell_157",
  "u_apb.cell_158", "u_apb.cell_159", "u_apb.cell_160", "u_apb.cell_161", "u_apb.cell_162",
  "u_apb.cell_163", "u_apb.cell_164", "u_apb.cell_165", "u_apb.cell_166", "u_apb.cell_167",
  "u_apb.cell_168", "u_apb.cell_169", "u_apb.cell_170", "u_apb.cell_171", "u_apb.cell_172",
  "u_apb.cell_173", "u_apb.cell_174", "u_apb.cell_175", "u_apb.cell_183", "u_apb.cell_184",
  "u_apb.cell_185", "u_apb.cell_186", "u_apb.cell_187", "u_apb.cell_189", "u_apb.cell_190",
  "u_apb.cell_195", "u_apb.cell_196", "u_apb.cell_197", "u_apb.cell_198", "u_apb.cell_199",
  "u_apb.cell_200", "u_apb.cell_201", "u_apb.cell_202", "u_apb.cell_203", "u_apb.cell_204",
  "u_apb.cell_205", "u_apb.cell_206", "u_apb.cell_209", "u_apb.cell_210", "u_apb.cell_211",
  "u_apb.cell_212", "u_apb.cell_213", "u_apb.cell_214", "u_apb.cell_215", "u_apb.cell_217",
  "u_apb.cell_218", "u_apb.cell_219", "u_apb.cell_220", "u_apb.cell_221", "u_apb.cell_222",
  "u_apb.cell_223", "u_apb.cell_224", "u_apb.cell_225", "u_apb.cell_226", "u_apb.cell_228",
  "u_apb.cell_229", "u_apb.cell_230", "u_apb.cell_231", "u_apb.cell_232", "u_apb.cell_233",
  "u_apb.cell_234", "u_apb.cell_235", "u_apb.cell_236", "u_apb.cell_237", "u_apb.cell_238",
  "u_apb.cell_239", "u_apb.cell_240", "u_apb.cell_241", "u_apb.cell_242", "u_apb.cell_243",
  "u_apb.cell_244", "u_apb.cell_245", "u_apb.cell_246", "u_apb.cell_247", "u_apb.cell_248",
  "u_apb.cell_249", "u_apb.cell_250", "u_apb.cell_251", "u_apb.cell_252", "u_apb.cell_253",
  "u_apb.cell_255", "u_apb.cell_256", "u_apb.cell_257", "u_apb.cell_258", "u_apb.cell_259",
  "u_apb.cell_260", "u_apb.cell_261", "u_apb.cell_262", "u_apb.cell_263", "u_apb.cell_264",
  "u_apb.cell_265", "u_apb.cell_266", "u_apb.cell_267", "u_apb.cell_268", "u_apb.cell_269",
  "u_apb.cell_270", "u_apb.cell_271", "u_apb.cell_272", "u_apb.cell_273", "u_apb.cell_274",
  "u_apb.cell_275", "u_apb.cell_276", "u_apb.cell_277", "u_apb.cell_278", "u_apb.cell_279",
  "u_apb.cell_280", "u_apb.cell_281", "u_apb.cell_282", "u_apb.cell_283", "u_apb.cell_284",
  "u_apb.cell_285", "u_apb.cell_286", "u_apb.cell_287", "u_apb.cell_288", "u_apb.cell_289",
  "u_apb.cell_290", "u_apb.cell_291", "u_apb.cell_292", "u_apb.cell_293", "u_apb.cell_294",
  "u_apb.cell_295", "u_apb.cell_296", "u_apb.cell_297", "u_apb.cell_298", "u_apb.cell_299",
  "u_apb.cell_300", "u_apb.cell_301", "u_apb.cell_302", "u_apb.cell_303", "u_apb.cell_304",
  "u_apb.cell_305", "u_apb.cell_306", "u_apb.cell_307", "u_apb.cell_308", "u_apb.cell_309",
  "u_apb.cell_310", "u_apb.cell_311", "u_apb.cell_314", "u_apb.cell_315", "u_apb.cell_316",
  "u_apb.cell_317", "u_apb.cell_318", "u_apb.cell_319", "u_apb.cell_32", "u_apb.cell_320",
  "u_apb.cell_321", "u_apb.cell_322", "u_apb.cell_323", "u_apb.cell_324", "u_apb.cell_325",
  "u_apb.cell_326", "u_apb.cell_327", "u_apb.cell_328", "u_apb.cell_329", "u_apb.cell_330",
  "u_apb.cell_331", "u_apb.cell_332", "u_apb.cell_333", "u_apb.cell_334", "u_apb.cell_336",
  "u_apb.cell_338", "u_apb.cell_71", "u_apb.cell_72", "u_apb.cell_73", "u_apb.cell_75",
  "u_apb.cell_78", "u_apb.cell_79", "u_apb.cell_81", "u_apb.cell_82", "u_apb.cell_83",
  "u_apb.cell_84", "u_apb.cell_98", "u_apb.cell_99",
  # the readback select of word 13, and the read crossing kept through a core reset
  "u_status_cdc.cell_100", "u_status_cdc.cell_101", "u_status_cdc.cell_102",
  "u_status_cdc.cell_103", "u_status_cdc.cell_104", "u_status_cdc.cell_105",
  "u_status_cdc.cell_106", "u_status_cdc.cell_107", "u_status_cdc.cell_108",
  "u_status_cdc.cell_109", "u_status_cdc.cell_110", "u_status_cdc.cell_111",
  "u_status_cdc.cell_112", "u_status_cdc.cell_113", "u_status_cdc.cell_114",
  "u_status_cdc.cell_115", "u_status_cdc.cell_116", "u_status_cdc.cell_117",
  "u_status_cdc.cell_118", "u_status_cdc.cell_119", "u_status_cdc.cell_120",
  "u_status_cdc.cell_121", "u_status_cdc.cell_122", "u_status_cdc.cell_123",
  "u_status_cdc.cell_124", "u_status_cdc.cell_125", "u_status_cdc.cell_126",
  "u_status_cdc.cell_127", "u_status_cdc.cell_128", "u_status_cdc.cell_129",
  "u_status_cdc.cell_130", "u_status_cdc.cell_131", "u_status_cdc.cell_132",
  "u_status_cdc.cell_133", "u_status_cdc.cell_134", "u_status_cdc.cell_135",
  "u_status_cdc.cell_136", "u_status_cdc.cell_137", "u_status_cdc.cell_138",
  "u_status_cdc.cell_139", "u_status_cdc.cell_140", "u_status_cdc.cell_141",
  "u_status_cdc.cell_142", "u_status_cdc.cell_143", "u_status_cdc.cell_144",
  "u_status_cdc.cell_145", "u_status_cdc.cell_146", "u_status_cdc.cell_147",
  "u_status_cdc.cell_148", "u_status_cdc.cell_149", "u_status_cdc.cell_150",
  "u_status_cdc.cell_151", "u_status_cdc.cell_152", "u_status_cdc.cell_153",
  "u_status_cdc.cell_154", "u_status_cdc.cell_155", "u_status_cdc.cell_156",
  "u_status_cdc.cell_157", "u_status_cdc.cell_158", "u_status_cdc.cell_159",
  "u_status_cdc.cell_160", "u_status_cdc.cell_161", "u_status_cdc.cell_163",
  "u_status_cdc.cell_164", "u_status_cdc.cell_165", "u_status_cdc.cell_167",
  "u_status_cdc.cell_169", "u_status_cdc.cell_170", "u_status_cdc.cell_171",
  "u_status_cdc.cell_172", "u_status_cdc.cell_173", "u_status_cdc.cell_174",
  "u_status_cdc.cell_175", "u_status_cdc.cell_176", "u_status_cdc.cell_177",
  "u_status_cdc.cell_178", "u_status_cdc.cell_179", "u_status_cdc.cell_180",
  "u_status_cdc.cell_181", "u_status_cdc.cell_182", "u_status_cdc.cell_183",
  "u_status_cdc.cell_184", "u_status_cdc.cell_185", "u_status_cdc.cell_186",
  "u_status_cdc.cell_187", "u_status_cdc.cell_188", "u_status_cdc.cell_192",
  "u_status_cdc.cell_193", "u_status_cdc.cell_194", "u_status_cdc.cell_198",
  "u_status_cdc.cell_199", "u_status_cdc.cell_200", "u_status_cdc.cell_201",
  "u_status_cdc.cell_202", "u_status_cdc.cell_203", "u_status_cdc.cell_204",
  "u_status_cdc.cell_205", "u_status_cdc.cell_206", "u_status_cdc.cell_207",
  "u_status_cdc.cell_208", "u_status_cdc.cell_210", "u_status_cdc.cell_211",
  "u_status_cdc.cell_212", "u_status_cdc.cell_213", "u_status_cdc.cell_214",
  "u_status_cdc.cell_215", "u_status_cdc.cell_216", "u_status_cdc.cell_217",
  "u_status_cdc.cell_218", "u_status_cdc.cell_219", "u_status_cdc.cell_220",
  "u_status_cdc.cell_222", "u_status_cdc.cell_223", "u_status_cdc.cell_224",
  "u_status_cdc.cell_225", "u_status_cdc.cell_226", "u_status_cdc.cell_227",
  "u_status_cdc.cell_228", "u_status_cdc.cell_229", "u_status_cdc.cell_230",
  "u_status_cdc.cell_231", "u_status_cdc.cell_232", "u_status_cdc.cell_234",
  "u_status_cdc.cell_235", "u_status_cdc.cell_236", "u_status_cdc.cell_237",
  "u_status_cdc.cell_238", "u_status_cdc.cell_239", "u_status_cdc.cell_240",
  "u_status_cdc.cell_241", "u_status_cdc.cell_242", "u_status_cdc.cell_243",
  "u_status_cdc.cell_244", "u_status_cdc.cell_246", "u_status_cdc.cell_247",
  "u_status_cdc.cell_248", "u_status_cdc.cell_249", "u_status_cdc.cell_250",
  "u_status_cdc.cell_251", "u_status_cdc.cell_252", "u_status_cdc.cell_253",
  "u_status_cdc.cell_254", "u_status_cdc.cell_255", "u_status_cdc.cell_256",
  "u_status_cdc.cell_258", "u_status_cdc.cell_259", "u_status_cdc.cell_260",
  "u_status_cdc.cell_261", "u_status_cdc.cell_262", "u_status_cdc.cell_263",
  "u_status_cdc.cell_264", "u_status_cdc.cell_265", "u_status_cdc.cell_266",
  "u_status_cdc.cell_267", "u_status_cdc.cell_268", "u_status_cdc.cell_269",
  "u_status_cdc.cell_270", "u_status_cdc.cell_271", "u_status_cdc.cell_272",
  "u_status_cdc.cell_273", "u_status_cdc.cell_274", "u_status_cdc.cell_275",
  "u_status_cdc.cell_276", "u_status_cdc.cell_277", "u_status_cdc.cell_278",
  "u_status_cdc.cell_279", "u_status_cdc.cell_280", "u_status_cdc.cell_282",
  "u_status_cdc.cell_283", "u_status_cdc.cell_284", "u_status_cdc.cell_285",
  "u_status_cdc.cell_286", "u_status_cdc.cell_287", "u_status_cdc.cell_288",
  "u_status_cdc.cell_289", "u_status_cdc.cell_290", "u_status_cdc.cell_291",
  "u_status_cdc.cell_292", "u_status_cdc.cell_294", "u_status_cdc.cell_295",
  "u_status_cdc.cell_296", "u_status_cdc.cell_297", "u_status_cdc.cell_298",
  "u_status_cdc.cell_299", "u_status_cdc.cell_300", "u_status_cdc.cell_301",
  "u_status_cdc.cell_302", "u_status_cdc.cell_303", "u_status_cdc.cell_304",
  "u_status_cdc.cell_305", "u_status_cdc.cell_306", "u_status_cdc.cell_307",
  "u_status_cdc.cell_308", "u_status_cdc.cell_309", "u_status_cdc.cell_310",
  "u_status_cdc.cell_311", "u_status_cdc.cell_312", "u_status_cdc.cell_313",
  "u_status_cdc.cell_314", "u_status_cdc.cell_315", "u_status_cdc.cell_316",
  "u_status_cdc.cell_317", "u_status_cdc.cell_318", "u_status_cdc.cell_319",
  "u_status_cdc.cell_320", "u_status_cdc.cell_321", "u_status_cdc.cell_322",
  "u_status_cdc.cell_323", "u_status_cdc.cell_324", "u_status_cdc.cell_325",
  "u_status_cdc.cell_326", "u_status_cdc.cell_327", "u_status_cdc.cell_328",
  "u_status_cdc.cell_329", "u_status_cdc.cell_330", "u_status_cdc.cell_331",
  "u_status_cdc.cell_332", "u_status_cdc.cell_333", "u_status_cdc.cell_334",
  "u_status_cdc.cell_335", "u_status_cdc.cell_336", "u_status_cdc.cell_337",
  "u_status_cdc.cell_338", "u_status_cdc.cell_339", "u_status_cdc.cell_340",
  "u_status_cdc.cell_341", "u_status_cdc.cell_342", "u_status_cdc.cell_343",
  "u_status_cdc.cell_344", "u_status_cdc.cell_345", "u_status_cdc.cell_346",
  "u_status_cdc.cell_347", "u_status_cdc.cell_348", "u_status_cdc.cell_350",
  "u_status_cdc.cell_351", "u_status_cdc.cell_352", "u_status_cdc.cell_353",
  "u_status_cdc.cell_354", "u_status_cdc.cell_355", "u_status_cdc.cell_356",
  "u_status_cdc.cell_357", "u_status_cdc.cell_358", "u_status_cdc.cell_359",
  "u_status_cdc.cell_361", "u_status_cdc.cell_362", "u_status_cdc.cell_365",
  "u_status_cdc.cell_48", "u_status_cdc.cell_50", "u_status_cdc.cell_51", "u_status_cdc.cell_53",
  "u_status_cdc.cell_54", "u_status_cdc.cell_55", "u_status_cdc.cell_57", "u_status_cdc.cell_58",
  "u_status_cdc.cell_59", "u_status_cdc.cell_61", "u_status_cdc.cell_62", "u_status_cdc.cell_63",
  "u_status_cdc.cell_64", "u_status_cdc.cell_65", "u_status_cdc.cell_66", "u_status_cdc.cell_69",
  "u_status_cdc.cell_74", "u_status_cdc.cell_75", "u_status_cdc.cell_77", "u_status_cdc.cell_79",
  "u_status_cdc.cell_80", "u_status_cdc.cell_84", "u_status_cdc.cell_86", "u_status_cdc.cell_87",
  "u_status_cdc.cell_88", "u_status_cdc.cell_90", "u_status_cdc.cell_92", "u_status_cdc.cell_93",
  "u_status_cdc.cell_95", "u_status_cdc.cell_96",
  # tready cleared a cycle ahead of the core reset, and the clear bit's new register
  "u_control.cell_512", "u_control.cell_513", "u_control.cell_516", "u_control.cell_531",
  # repair buffers of the replaced cones
  "place29090", "place29091", "place29092", "place29093", "place29094", "place29095", "place29096",
  "place29097", "place29098", "place29099", "place29100", "place29101", "place29102", "place29103",
  "place29104", "place29105", "place29106", "place29111", "place29113", "place29114", "place30088",
  "place30089", "place30090", "place30093", "place30136", "place30574", "place30776", "place31626",
  "place33155", "place33156", "place33157", "place34741", "place34749", "place34751", "place34752",
  "place35920", "u_regs.cell_0", "u_regs.cell_1", "u_regs.cell_2", "u_regs.cell_3",
]
# end: generated
reason = "release 1.2's own cells: the saturation count, its clock gate and the clock buffer behind the gate, the clear bit's registers, the APB decode and response and the readback select, the reset repairs at the ports and in both crossings (registers added, changed and removed with their cones, and the output and enable buffers that carry them), delay cells on the new scan links, and a delay cell on the release scan link into u_output.error_average[1], whose hold the new gate's load on its branch takes below zero"

# The change's size, set from the plan before the stage ran: 23 registers
# and gates added, 3 removed, 822 cells copied and 147 inputs reconnected in
# the derivation of the count with the reset repairs (695 cells for the count
# alone), with room for ties, delay, clock and enable buffers. The stage
# routes every net again (eco/scripts/reroute.tcl), so the bound on rerouted
# nets is the block's signal nets (121,517 in runs/42), rounded up.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 122000
