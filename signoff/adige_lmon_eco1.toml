include = "signoff/adige_lmon_eco1.limits.toml"
design = "build/eco1/design.json"

# The layout is release 1.3's final database after ECO 1 (flow/eco1.tcl), in a build folder of its own.
# The synthesis is the patched RTL's, which ECO 1's netlist change was taken from.
[vars]
flow = "build/eco1/flow"
release = "build/flow/results/asap7/adige_lmon/eco"
stage = "6_final"

[files]
synth = "$flow/results/asap7/adige_lmon/base/1_2_yosys.v"
odb = "$flow/results/asap7/adige_lmon/eco1/$stage.odb"
gds = "$flow/results/asap7/adige_lmon/eco1/6_final.gds"

# What ECO 1 leaves as release 1.3 made it. It adds no flop, so the clock tree stays too.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on release 1.3's routed layout: new cells go into free sites, and only the grant of bank 13 changes"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
# Chains are stitched into the placed database, so the netlist's flops gain scan inputs and the scan
# ports their connections. Functional comparison holds the enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the project's own script"

# A chain that passes from one clock domain into another does so through a lockup latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLL, transparent low, of any drive) where a chain changes clock domain"

# The kit's fakeregfile models have the wrong ports, so the project's own stand in. Their Liberty views
# are run-time copies without the kit's placeholder power (make macro-views), because the specification's
# estimates in the limits give each macro's power.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]
lib = { typical = "build/macros/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

# Port budgets that the specification leaves to the interface document
# The two instances of a port sit side by side on one clk_core PLL; each end registers the exchange
[[timing.port]]
name = ["peer_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Released synchronously to clk_ref at all four instances; the window keeps their time bases in step
[[timing.port]]
name = ["rst_ref_n"]
modes = ["func"]
input_ns = [0.5, 3.0]

# In functional use the tester is off: scan_in is held and scan_out is not read, so these budgets only
# give each scan port a bound (constraints/func_scan.sdc)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The tester drives and samples every port against scan_clk, with 40% of its period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every pin sees a BUFx4-class driver and 10 fF, from the interface document's derivation
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite inputs that a slave without protection, bursts or locking never reads
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike, so burst type, protection, lock and SEQ against NONSEQ are not used"

# Crossings
# Toggles, reset spans and status levels each pass through a two-flop lmon_sync.
[[crossing]]
scheme = "synchroniser"
from = ["control.*_crossing.request_toggle", "control.*_crossing.ack_toggle", "control.tick_crossing.event_toggle",
  "control.*_reset_delay.rst_span", "control.*_crossing.src_span_synchroniser.q",
  "deskew.aligned", "g_lane*.lane.lane_locked"]
reason = "request and acknowledge toggles, each domain's reset span and the STATUS levels, each into a two-flop synchroniser"

# Request and response words are held from before their toggle until the acknowledge returns.
[[crossing]]
scheme = "qualified"
from = ["control.*_crossing.request_hold", "control.*_crossing.response_hold"]
reason = "held words, loaded on the synchronised toggle of the same handshake"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.first_n", "core_reset_sync.second_n"]
reason = "the core reset is asserted asynchronously and released through lmon_reset_sync"

# Mutants
# The release level draws its mutants over every module. This level draws them in the module that ECO 1
# changes, so every other module that the top instances is simulated as written, with the modules
# below it.
[[mutants.keep]]
module = "lmon_clock_mux"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_cnt_front"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_control"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_credit"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_deskew"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_lane"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_parser"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_passthru"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_ram_128x64"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_ram_32x46"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_reset_stretch"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_reset_sync"
reason = "unchanged by ECO 1, and mutated at the release level"

[[mutants.keep]]
module = "lmon_snapshot_ctl"
reason = "unchanged by ECO 1, and mutated at the release level"
