include = "signoff/ofe.limits.toml"
# release 1.1: the copy of the RTL and bench with the change of eco/ applied (make eco-copy), the
# changed RTL synthesized alone (make eco-synth) and the ECO on release 1.0's final database
design = "build/eco/design.json"
# 140,000 cells flat: every tool gets four times its time-out
patience = 4

[files]
synth = "build/ofe_eco/1_synth.v"
odb = "build/ofe_eco/6_final.odb"
gds = "build/ofe_eco/6_final.gds"

# the ECO keeps release 1.0's pins, pin order, outline and placement
[frozen]
start = "build/ofe/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
# the reset tree's leaf buffers that drove bank flops alone, removed with the bank's reset
except = ["place41964", "place41965", "place41995", "place41996", "place41999", "place42000", "place42001", "place42002", "place42003", "place42004", "place42010", "place42051", "place42053", "place42057", "place42072", "place42081", "place42090", "place42091", "place42095", "place42096", "place42097", "place42098", "place42099", "place42106", "place42107"]
reason = "the committed bank loses its reset as an ECO on release 1.0's final database (interface, Reset during a commit); the buffers listed drove its reset pins alone and are removed"

# the size of the change (specification, Release 1.1)
[[goal]]
figure = "cells_added"
max = 94

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out. On this die
# their latch-up part (LU.c) ran for more than three hours without a result in run F1, where the other
# five extra parts found no marker. The main deck and the well check still run.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/electrical.sdc", "constraints/interface_at_speed.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/electrical.sdc", "constraints/interface_shift.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/electrical.sdc", "constraints/interface_at_speed.sdc", "constraints/crossings.sdc"]

[power]
from_ns = "track_start_ns"
# the six block pins of each rail, three on the south edge and three on the west edge
sources.VDD = [["TopMetal1", 540.24, 10.0], ["TopMetal1", 1644.72, 10.0], ["TopMetal1", 2749.2, 10.0], ["TopMetal1", 14.8, 376.11], ["TopMetal1", 14.8, 1128.33], ["TopMetal1", 14.8, 1880.55]]
sources.VSS = [["TopMetal1", 564.24, 10.0], ["TopMetal1", 1668.72, 10.0], ["TopMetal1", 2773.2, 10.0], ["TopMetal1", 44.6, 376.11], ["TopMetal1", 44.6, 1128.33], ["TopMetal1", 44.6, 1880.55]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "constant_output"
names = ["axi_rd_araddr[0]", "axi_rd_araddr[1]", "axi_rd_araddr[2]", "axi_rd_araddr[3]", "axi_rd_arburst", "axi_rd_arsize", "axi_rd_arlen[2]", "axi_rd_arlen[3]", "axi_rd_arlen[4]", "axi_rd_arlen[5]", "axi_rd_arlen[6]", "axi_rd_arlen[7]", "axi_wr_awaddr[0]", "axi_wr_awaddr[1]", "axi_wr_awaddr[2]", "axi_wr_awaddr[3]", "axi_wr_awburst", "axi_wr_awsize", "axi_wr_awlen[6]", "axi_wr_awlen[7]", "axi_wr_wstrb"]
reason = "the interface fixes them: bursts are 16-byte aligned INCR bursts of 16-byte beats with every strobe set, reads of at most 4 beats and writes of at most 40 (interface, Ports)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the interface ignores the two low address bits (interface, Ports)"

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through ofe_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.bank_request*", "u_registers.bank_acknowledge*", "u_registers.status_request*", "u_registers.status_acknowledge*", "u_registers.event_toggle*", "u_registers.cfg_valid*", "u_registers.loop_clear_toggle*", "u_registers.bist_start_inverted*", "u_core_reset.stage2*", "u_apb_reset.stage2*"]
reason = "requests, acknowledges, event toggles, START and each side's reset level, one bit each into an ofe_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.bank_*"]
reason = "the committed bank has no reset and is loaded only by a COMMIT with no request or release up, and after presetn no earlier than four pclk edges after its release, so it holds still from its load until the core's last capture; the core takes it only on the synchronized request with presetn synchronized released"

[[crossing]]
scheme = "qualified"
from = ["u_registers.*_hold*"]
reason = "loop, frame and BIST counters are held in clk while the status request is up, and the register file takes them only when the synchronized request is seen"
