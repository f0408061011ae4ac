include = "signoff/cdf_slice.limits.toml"
design = "designs/cdf_slice.json"

# The flow variant whose results are judged (signoff run ... -D variant=r2)
[vars]
variant = "base"

[files]
synth = "build/flow/slice/results/asap7/cdf_slice/$variant/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/cdf_slice/$variant/6_final.odb"
gds = "build/flow/slice/results/asap7/cdf_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdf_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The bench is the top's, whose register files need their model here
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["in_crc[0]", "in_crc[1]", "in_crc[2]", "in_crc[3]", "in_crc[4]"]
reason = "crc[4:0] picks the owner slice, which the top has already decoded into each slice's in_valid; the slice reads only the set and partial fingerprint bits"

[[allow]]
what = "unread_input"
names = ["in_owner[0]", "in_owner[1]", "in_owner[2]"]
reason = "the top raises in_valid only at the slices that act on a request, so the owner field that travels with the broadcast is not needed in the slice"

[[allow]]
what = "unread_input"
names = ["mrsp_tag[5]", "mrsp_tag[6]", "mrsp_tag[7]"]
reason = "a slice's media tags carry its slice_id in bits [7:5], which the top uses to return the response; the slice matches a response on bits [4:0]"

[[allow]]
what = "unread_input"
names = ["msg_in_data[0]", "msg_in_data[1]", "msg_in_data[2]"]
reason = "no message class uses payload bits [2:0] (Interface, section Slice ports)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset comes synchronous from a reset stage of the top, so the slice has no synchronizer for test_mode to bypass"

[[allow]]
what = "constant_output"
names = ["msg_out_data[0]", "msg_out_data[1]", "msg_out_data[2]"]
reason = "no message class uses payload bits [2:0] (Interface, section Slice ports)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, so the chains exist only in the layout"

# PORT BUDGETS
# Every slice port meets a spine register of the top. The top's flop, the spine wire and the skew across
# the hierarchy take about half the cycle, which leaves the slice 0.45 ns from its pins to its edge registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# IR ANALYSIS
# The SRAM models carry no power, so each macro adds the specification's estimate
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 3.5
