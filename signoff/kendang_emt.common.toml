# =============================================================================
# kendang_emt.common.toml : modes, macros, crossings and scan of every release
# =============================================================================

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit's model of the register file has the wrong ports.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/fakeregfile_32x46.v"]

# =============================================================================
# Crossings
# =============================================================================

# The raw core reset closes the record and host ports on their own edges
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
reason = "two-flop emt_sync in rec_clk and in host_clk, so a neighbour never sees a port change between its edges"

# Reset synchronizers, one per domain, and the port resets copied into the
# core, all asserted asynchronously
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rec_rst_n", "host_rst_n", "*rec_reset_sync.*", "*host_reset_sync.*"]
modes  = ["func"]
reason = "each reset asserts its emt_reset_sync at once and is released after two edges of the receiving clock"

# Core side release back into the port domains
[[crossing]]
scheme = "synchroniser"
from   = ["*rec_into_core.*", "*host_into_core.*"]
reason = "two-flop emt_sync, so a port side leaves reset only after the core side has"

# Gray pointers of the sample FIFO and the host FIFO. A pointer's top bit is
# the same in Gray and binary, and synthesis keeps either register.
[[crossing]]
scheme = "synchroniser"
from   = ["*write_gray", "*read_gray", "sample_fifo.write_*[5]", "sample_fifo.read_*[5]", "log_drain.write_*[3]", "host_port.read_*[3]"]
reason = "Gray-coded pointers through two-flop emt_sync, one bit changing per step"

# Host FIFO words, flops written in core_clk and read in host_clk. The sample
# FIFO's words stay inside its macros, where no crossing is traced.
[[crossing]]
scheme = "qualified"
from   = ["*fifo_words"]
reason = "a word is loaded into the host output register only after the synchronized write pointer has passed it"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes from one clock tree to the next"
