# Settings that both releases share; each release's configuration includes
# this file with the locked limits.

# Port budgets beyond the specification's: scan ports in the functional mode,
# every port while shifting, and the drivers and loads of all ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "clk_core"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The run-time LEF adds ANTENNAGATEAREA 0.06 to every input pin, which the
# kit's LEF lacks.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the memory's typical view limits address and mask slew to 40 ps, which no hd cell meets at ss; an inverter beside each pin drives it, and the constraints' limit holds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk flops to clk_core flops; it opens on the low phase so that the shift holds across the two clock trees"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "registers are word aligned, so the byte address bits are not decoded; no register has a writable bit 17 to 30 (FLOW_CFG's BUSY at bit 30 is read-only)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously, released through u_core_reset_sync in the clk_core domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through u_apb_reset_sync in the pclk domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive while shifting, and the tester holds the reset ports high"

# per-flow enable and busy status
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_enable*", "u_regfile.core_busy*"]
reason = "each flow's enable reaches clk_core, and its busy status comes back to pclk, through two-flop synchronizers (u_enable_sync, u_busy_sync)"

# core copies of SAID and block size
[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg_said*", "u_regfile.cfg_aes*"]
reason = "held stable while the flow's enable is set; the copy's clock gate opens only when the synchronized enable rises"

# core copies of the gap and hold settings
[[crossing]]
scheme = "qualified"
from = ["u_regfile.gap_timeout*", "u_regfile.gap_tick*", "u_regfile.hold_limit*"]
reason = "the core copies load only while the synchronized enables and the core's enable and flush state show every flow idle; software changes the settings only then (the specification, Registers), and a reset of pclk alone keeps the flows busy until their flushes end"

# counter read
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.counter_request*", "u_counters.counter_acknowledge*"]
reason = "toggle request and acknowledge of the counter read, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.counter_index*", "u_counters.held_*"]
reason = "the index is held while the request is high and the word while the acknowledge is high, so each is sampled only behind its synchronized qualifier"

# interrupts
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.irq_request*", "u_regfile.irq_ack*", "u_regfile.apb_settle*"]
reason = "interrupt causes cross as request and acknowledge through two-flop synchronizers; the settle flag tells the core side that the pclk side is out of reset"

# code that no input reaches
[[coverage.exclude]]
module = "ura_aligner"
text = ["if (desync) begin"]
reason = "the reader announces each data segment on seg_start_valid in the order its words follow, and at most six announced segments (the loaded one, four words in flight and the hold register) are ahead of the parse stage, so the queue of eight never loses a flow and a first word always belongs to the flow assigned; an immediate assertion on desync beside it fails every bench run in which it rises"

# The kit's density rules on the GDS as streamed; the block carries no metal fill.
[decks]
density = true
