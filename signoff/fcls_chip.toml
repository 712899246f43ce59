include = "signoff/fcls_chip.limits.toml"
design = "design.json"
# a full chip of about 80,000 cells with ten SRAMs: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/func.sdc", "constraints/bist.sdc"]

# corners, with the pads' Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# tester budget in scan: 40% of the 40 ns period on every data pin, at the pins
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# output pads into the board's load
[[timing.macro_pin]]
name = ["u_pad_e_*_tx_data_*/pad", "u_pad_e_*_tx_frame/pad", "u_pad_e_*_spi_miso/pad"]
reason = "the 10 pF board load is above the output pad's Liberty limit of 2.6 pF but inside its delay tables; held to the SDC's 10.5 pF and 4 ns"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["rx0_data*", "tx_data*"]
stage = "layout"
reason = "scan chains are stitched after global placement, from rx0_data to the scan output muxes on tx_data[5:0], with lockup latches between domains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clock domains of a scan chain"

# crossings: two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.u_wr_pointer_sync.d", "u_core.*.rd_gray", "u_core.g_rx*.u_rx.u_fifo.rd_bin[3]",
        "u_core.u_emitter.u_fifo.rd_bin[2]"]
reason = "FIFO pointers in Gray code, one bit changing per step; synthesis names the write pointer after the synchronizer's input and keeps the read pointer's top bit as the binary count's, which equals it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_timebase.port_state"]
reason = "timebase crossing state in two-bit Gray code, stepping once per clk_port edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_regfile.write_toggle", "u_core.u_spi.read_toggle"]
reason = "SPI requests as toggles, one change per request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_rx*.u_rx.drop_toggle"]
reason = "receiver drop events as a toggle, one change per dropped hit"

# crossings: held words behind a synchronized qualifier
[[crossing]]
scheme = "qualified"
from = ["u_core.*.storage"]
reason = "FIFO words, written at least two reader cycles before the reader's synchronized Gray pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_regfile.write_addr", "u_core.u_spi.u_regfile.write_data", "u_core.u_spi.read_addr"]
reason = "SPI request words, held until the next request and read by the core after the request toggle passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_data"]
reason = "the read word is loaded by the core a few core cycles after the command byte and sampled on the falling spi_sclk eight SPI periods later"

# crossings: resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "scan drives every reset from rst_n directly through the synchronizer bypass, timed as a clocked input"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*", "spi_miso_out"]
modes = ["func", "bist"]
reason = "the SPI shift logic has no reset synchronizer, since spi_sclk only runs inside a transfer: rst_n clears it asynchronously, and it starts again only with the next frame (specification, Clocks and crossings)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.port_soft_reset"]
modes = ["func", "bist"]
reason = "the port soft reset bit of the register file, a clk_core register held for at least four clk_port periods, passes a two-flop synchronizer on clk_port before it clears the port domain (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_reset_sync.second_stage", "u_core.u_port_reset_sync.second_stage"]
modes = ["func", "bist"]
reason = "every FIFO between the domains, and each receiver's drop report, is emptied on both sides when either side is reset: each domain's synchronized reset passes a two-flop synchronizer on the other side's clock, which then clears that side at its own clock edges (specification, Resets)"

# core outline fixed at RTL freeze (the die area is a locked goal)
[[goal]]
figure = "core_area_um2"
min = 2541162
max = 2541165

# coverage: branches that no pin reaches
[[coverage.exclude]]
module = "fcls_timebase"
text = ["assign latency = (window_latency == '0)"]
reason = "the register file already turns a written 0 into 1 before window_latency leaves it, so the timebase never sees 0 and its own guard for 0 cannot fire"

[[coverage.exclude]]
module = "fcls_mbist"
text = ["default: begin"]
reason = "the BIST state register only ever takes its seven named states from reset on; the unused eighth code could only be shifted in through a scan chain, and the RTL has none"
