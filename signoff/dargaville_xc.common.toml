design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM view asks 0.04 ns at its address and mask pins, which no cell of the library drives; the constraints hold them to the cells' own 1.5 ns, and the layout flow sizes their drivers for 0.5 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_epoch_stretch*epoch_level_q*"]
reason = "the epoch level is held for two clk_ref cycles and enters clk_core through the two-flop synchroniser u_time_base.u_epoch_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ref_n"]
modes = ["func"]
reason = "each domain's reset asserts asynchronously and is released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ref_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and both resets are held steady while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
