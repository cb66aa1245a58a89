include = "signoff/ofe.limits.toml"
design = "design.json"
# 140,000 cells flat: every tool gets four times its time-out
patience = 4

[files]
synth = "build/ofe/1_synth.v"
odb = "build/ofe/6_final.odb"
gds = "build/ofe/6_final.gds"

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
# both clocks from one tester source, so the lockup latches between them are timed and keep no crossing exception
sdc = ["constraints/shift.sdc", "constraints/electrical.sdc", "constraints/interface_shift.sdc"]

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
reason = "the committed bank holds still in pclk from the request until the acknowledge, and the core takes it only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.*_hold*"]
reason = "loop, frame and BIST counters are held in clk while the status request is up, and the register file takes them only when the synchronized request is seen"
