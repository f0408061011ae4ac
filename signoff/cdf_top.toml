# The bump map gives power.sources: points on the M9 straps under each bump
include = ["signoff/cdf_top.limits.toml", "signoff/cdf_top_bumps.toml"]
design = "design.json"

# The top holds six routed slices, so its layout checks read several times the cells of one
patience = 4

# The flow variant whose results are judged, and whose slice views it read
# (signoff run ... -D variant=s1)
[vars]
variant = "base"

[files]
synth = "build/flow/top/results/asap7/cdf_top/$variant/1_2_yosys.v"
odb = "build/flow/top/results/asap7/cdf_top/$variant/6_final.odb"
gds = "build/flow/top/results/asap7/cdf_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdf_top.sdc"]

[[macro]]
name = "cdf_slice"
lef = "build/flow/slice/results/asap7/cdf_slice/$variant/cdf_slice.lef"
gds = "build/flow/slice/results/asap7/cdf_slice/$variant/6_final.gds"
lib = { slow = "build/flow/slice/results/asap7/cdf_slice/$variant/cdf_slice_slow.lib", typical = "build/flow/slice/results/asap7/cdf_slice/$variant/cdf_slice_typical.lib", fast = "build/flow/slice/results/asap7/cdf_slice/$variant/cdf_slice_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, so the chains exist only in the layout"

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["media0_rsp_last", "media1_rsp_last"]
reason = "a media read always returns eight beats, and the inbound FIFO counts them, so the last flag of a response is not needed"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["media_rst_n"]
to = ["u_reset_sync_media.stage1", "u_reset_sync_media.stage2"]
reason = "media reset, asserted asynchronously and released through its two-stage synchronizer in media_clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_trst_sync.stage1", "u_tap.u_trst_sync.stage2"]
reason = "the test reset reaches the core side of the test access port through a two-stage synchronizer in clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.tdo", "u_tap.start_toggle"]
reason = "the TAP controller, instruction, tdo and start toggle are asynchronous-reset cells clocked by tck, so that trst_n resets them with tck stopped, as IEEE 1149.1 requires; trst_n is released with tck stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_media.g_port[*].u_outbound.write_gray", "u_media.g_port[*].u_outbound.taken_gray", "u_media.g_port[*].u_inbound.write_gray", "u_media.g_port[*].u_inbound.read_gray"]
reason = "Gray-coded FIFO pointers between clk and media_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_media.core_state", "u_media.core_step", "u_media.core_step_gray", "u_media.media_state", "u_media.media_step", "u_media.media_step_gray"]
reason = "the core and media link states and their step counts, held between changes and synchronized in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_media.stage2"]
to = ["u_media.u_media_reset_sync.stage1"]
reason = "the synchronized media reset, sampled in clk so that MEDIA_RESETS counts each assertion"

[[crossing]]
scheme = "synchroniser"
from = ["u_media.g_port[*].u_outbound.u_fifo.test_fail"]
reason = "register-file BIST fail flags of the outbound FIFOs, static once the BIST run ends, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_fail_all", "u_tap.start_toggle"]
reason = "BIST fail flags into tck, final by the clk edge at which BIST done rises and held until the next start, and the TAP's start toggle into clk, held until the next Update-DR of BIST_CTRL"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done_all"]
stages = 3
reason = "BIST done into tck through one stage more than the fail flags, so that a Capture-DR that shows done also shows every fail flag of the run, with up to 0.9 ns between the bits"

[[crossing]]
scheme = "qualified"
from = ["u_media.g_port[*].u_outbound.g_header[*].entry_addr_n", "u_media.g_port[*].u_outbound.g_header[*].entry_tag_n", "u_media.g_port[*].u_outbound.g_header[*].entry_write"]
reason = "outbound header entries, written in clk and read in media_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_media.g_port[*].u_inbound.tag_store"]
reason = "inbound response tags, written in media_clk and read in clk only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "scan data into the slices' chains, which their scan flops take only while scan_en is high in shift mode; the bench holds scan_en low in every functional run"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan ports carry no functional data; in func mode they keep the host port budget of the SDC
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The test access port runs on tck, with a fifth of its period each way
[[timing.port]]
name = "t*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# IR ANALYSIS
# The register-file models carry no power, so each adds the specification's estimate
[power]
macro_mw.fakeregfile_64x64 = 1.0

# FAULTS
# The bench's own macro models never fail, so a stuck bit in every register file must fail its BIST run
[[fault]]
patch = "tests/cases/regfile_fault/stuck_bit.patch"
fails = "bench:run/test=bist"
