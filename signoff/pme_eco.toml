# ----------------------------------------------------------------------------
# pme_eco.toml    sign-off configuration of the tapeout ECO
# ----------------------------------------------------------------------------

include  = ["signoff/pme_eco.limits.toml", "signoff/pme.power.toml"]
design   = "design.json"
patience = 4

# The RTL is frozen, so equivalence compares with the base's synthesized netlist.
[files]
synth = "build/pme/synth.v"
odb   = "build/pme_eco/final.odb"
gds   = "build/pme_eco/final.gds"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# An idle lane's clock must stop, which no port shows, so this bench counts
# edges at the lane gate cells around the testbench's own cases.
[[extra_bench]]
top      = "pme_gate_tb"
files    = ["tb/pme_tb.sv", "tb/pme_gate_tb.sv"]
plusargs = ["+test=load_busy", "+test=directed"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each mode reads the base's constraints, then the tapeout hold uncertainty
# and transition limit over them.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "eco/tapeout.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "eco/tapeout.sdc"]

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The ECO starts from the routed base. M8, M9 and the vias to them carry only
# the grid, so they must stay untouched. The rails and the M5 to M7 straps
# share their layers with signal wires, which the ECO reroutes, so no layer
# entry can hold them.
[frozen]
start  = "build/pme/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the tapeout ECO may add hold and slew buffers and resize cells, and nothing else"

# ----------------------------------------------------------------------------
# Entries shared with the base
# ----------------------------------------------------------------------------

# Macros, the scan port budget, scan with its lock-up latches, the reset
# crossing and the constant outputs are copies of those in signoff/pme.toml,
# since an included file may not carry the base's own files and modes. A
# change there is made here too.

[[macro]]
name = "fakeram_256x64"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib  = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"

[[macro]]
name = "fakeram_256x128"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib  = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x256"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib  = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# The scan ports carry no traffic in func, but the chain hops stay timed there
# at half a core period so that the stitched flops see a bounded port path.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flops after the floorplan, stitched into eight chains after global placement, and restitched by clock domain and branch with lock-up latches after the clock tree"

# A lock-up latch drives only the SI pin of the next flop in its chain, which
# scan_enable deselects in func.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lock-up latches on the hops between clock branches, transparent while the launching flop's clock is low"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each raw reset enters only the first stage of its two-stage synchroniser.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "asynchronous active-low resets, each synchronised by two flip-flops on its own clock before it acts"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

# The record format reserves bits 62 to 52, and with four lanes the lane field
# uses bits 49 and 48 only. The slave answers OKAY or SLVERR, never EXOKAY or
# DECERR, so bit 0 of each response is always 0.
[[allow]]
what   = "constant_output"
names  = ["csr_bresp[0]", "csr_rresp[0]",
          "rec_tdata[50]", "rec_tdata[51]", "rec_tdata[52]", "rec_tdata[53]", "rec_tdata[54]", "rec_tdata[55]", "rec_tdata[56]", "rec_tdata[57]", "rec_tdata[58]", "rec_tdata[59]", "rec_tdata[60]", "rec_tdata[61]", "rec_tdata[62]"]
reason = "reserved record bits, the unused top bits of the lane field, and response bit 0, all zero by the interface specification"
