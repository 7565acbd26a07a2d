include = ["signoff/lingcod_cxe.limits.toml", "signoff/lingcod_cxe.sources.toml"]
design = "design.json"
patience = 4

# The slice's views come from its routed database; CI's early run reads views
# written from its placement instead (-D slice_views=...).
[vars]
slice_views = "build/cxe_slice/abstract"

[files]
synth = "build/lingcod_cxe/results/asap7/lingcod_cxe/base/1_2_yosys.v"
odb = "build/lingcod_cxe/results/asap7/lingcod_cxe/base/6_final.odb"
gds = "build/lingcod_cxe/results/asap7/lingcod_cxe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lingcod_cxe.sdc"]

[[mode]]
name = "bypass"
sdc = ["flow/constraints/lingcod_cxe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lingcod_cxe.sdc"]

[[macro]]
name = "cxe_slice"
lef = "$slice_views/cxe_slice.lef"
gds = "build/cxe_slice/results/asap7/cxe_slice/base/6_final.gds"
lib = { slow = "$slice_views/cxe_slice_slow.lib", fast = "$slice_views/cxe_slice_fast.lib", typical = "$slice_views/cxe_slice_typical.lib" }

[[macro]]
name = "cxe_pll"
lef = "views/cxe_pll.lef"
lib = { slow = "views/cxe_pll_ss.lib", typical = "views/cxe_pll_tt.lib", fast = "views/cxe_pll_ff.lib" }
model = ["views/cxe_pll.v"]

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["views/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_slice*.u_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL passes the slice chains through and ties the top's own scan_out bits low; the stitch rewires each slice's scan inputs, which a slice reads only with scan_en at 1"

# SCAN, TEST-MODE AND NEIGHBOUR CLOCK PORTS
# Scan ports get half the period of the mode's port clock. In shift the
# host and network ports are held on the test clock with the same half period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_*"
modes = ["bypass", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The engine clock outputs must leave within the 600 ps insertion target.
[[timing.port]]
name = "eng_clk_*"
modes = ["func"]
output_ns = [0.0, 0.511]

[[timing.port]]
name = "eng_clk_*"
modes = ["bypass", "shift"]
output_ns = [0.0, 9.4]

# SCAN LOCKUP LATCH
# The scan stitch puts one lockup latch on the reference group's scan link
# into the engine tree (flow/scripts/top_scan_stitch.tcl): it holds the
# reference flop's old value through the engine tree's late capture edge in
# shift, so that link has no hold race. It is the netlist's only latch.
[[allow]]
what = "latch"
names = ["scan_lockup_1"]
reason = "scan lockup latch on the reference group's link into an engine chain, inserted by the scan stitch"

# RESERVED AND FIXED PORT BITS
# Interface, Host-in records: bits [127:113] of each of the four records in a
# beat are reserved and 0, and nothing reads them.
[[allow]]
what = "unread_input"
names = [
  "host_in_tdata[113]", "host_in_tdata[114]", "host_in_tdata[115]", "host_in_tdata[116]",
  "host_in_tdata[117]", "host_in_tdata[118]", "host_in_tdata[119]", "host_in_tdata[120]",
  "host_in_tdata[121]", "host_in_tdata[122]", "host_in_tdata[123]", "host_in_tdata[124]",
  "host_in_tdata[125]", "host_in_tdata[126]", "host_in_tdata[127]", "host_in_tdata[241]",
  "host_in_tdata[242]", "host_in_tdata[243]", "host_in_tdata[244]", "host_in_tdata[245]",
  "host_in_tdata[246]", "host_in_tdata[247]", "host_in_tdata[248]", "host_in_tdata[249]",
  "host_in_tdata[250]", "host_in_tdata[251]", "host_in_tdata[252]", "host_in_tdata[253]",
  "host_in_tdata[254]", "host_in_tdata[255]", "host_in_tdata[369]", "host_in_tdata[370]",
  "host_in_tdata[371]", "host_in_tdata[372]", "host_in_tdata[373]", "host_in_tdata[374]",
  "host_in_tdata[375]", "host_in_tdata[376]", "host_in_tdata[377]", "host_in_tdata[378]",
  "host_in_tdata[379]", "host_in_tdata[380]", "host_in_tdata[381]", "host_in_tdata[382]",
  "host_in_tdata[383]", "host_in_tdata[497]", "host_in_tdata[498]", "host_in_tdata[499]",
  "host_in_tdata[500]", "host_in_tdata[501]", "host_in_tdata[502]", "host_in_tdata[503]",
  "host_in_tdata[504]", "host_in_tdata[505]", "host_in_tdata[506]", "host_in_tdata[507]",
  "host_in_tdata[508]", "host_in_tdata[509]", "host_in_tdata[510]", "host_in_tdata[511]"
]
reason = "reserved bits [127:113] of each host-in record (Interface, Host-in records)"

# Interface, Top ports and Host-out rows: a beat holds three 160-bit slots and
# three tag bytes in bits [503:0]; bits [511:504] are 0, and host_out_tlast is
# always 1, since every beat is a packet.
[[allow]]
what = "constant_output"
names = [
  "host_out_tdata[504]", "host_out_tdata[505]", "host_out_tdata[506]", "host_out_tdata[507]",
  "host_out_tdata[508]", "host_out_tdata[509]", "host_out_tdata[510]", "host_out_tdata[511]",
  "host_out_tlast"
]
reason = "host-out bits [511:504] lie beyond the three row slots and tag bytes, and host_out_tlast is always 1 (Interface, Top ports and Host-out rows)"

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
reason = "the reference reset clears the reference reset, clock-good and engine reset synchronizers asynchronously (Specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_pll.locked"]
reason = "loss of lock clears the clock-good and engine reset synchronizers at once in func; masked in bypass and test mode (Specification, Clock-good transfer)"

[[crossing]]
scheme = "synchroniser"
from = ["eng_rst_n"]
reason = "the engine reset's assertion enters the first stage of the engine reset synchronizer on the gated engine clock (Specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.clock_good_ref"]
reason = "the clock-good bit crosses on the raw engine clock through a two-stage synchronizer (Specification, Clock-good transfer)"

# RETIMED REGISTERS
# Both arbiters read a schedule by a turn counter, and synthesis moves the
# counter behind the lookup (in the netlist the net-out arbiter keeps
# preferred[1:0] and unnamed registers in place of turn).
[[retimed]]
registers = ["u_net_out_merge.turn", "u_host_out.first_turn"]
reason = "synthesis moves the turn counters of the net-out and host-out arbiters behind their schedule lookups"
