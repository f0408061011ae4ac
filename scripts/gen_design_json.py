#!/usr/bin/env python3
"""Writes design.json (cdf_top) and designs/cdf_slice.json from the RTL folders."""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def sources(*folders):
    files = ["rtl/common/cdf_pkg.sv"]
    for folder in folders:
        for path in sorted((ROOT / folder).glob("*.sv")):
            name = path.relative_to(ROOT).as_posix()
            if name not in files:
                files.append(name)
    return files


RUNS = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=reset_core",
        "+test=reset_media", "+test=reset_tap", "+test=workload", "+test=incompressible",
        "+test=dedup_visible", "+test=bist", "+test=contention", "+test=write_order +ordered"]
BENCH_FILES = ["tb/cdf_tb_media.sv", "tb/cdf_tb.sv"]
DATA = ["tests/cases/line_pool.hex", "tests/cases/directed_script.hex", "tests/cases/workload_lines.hex"]
LINEAGE = {"kind": "own", "documents": []}

top = {
    "top": "cdf_top",
    "files": sources("rtl/common", "rtl/slice", "rtl/top"),
    "inc": ["rtl/common"],
    "clocks": [
        {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
        {"port": "media_clk", "period_ns": 1.25, "target_ns": 1.25},
        {"port": "tck", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "media_rst_n", "active": "low", "sync": False},
        {"port": "trst_n", "active": "low", "sync": False},
    ],
    "bench": {"top": "cdf_tb", "files": BENCH_FILES, "inc": [], "data": DATA, "seconds": 40,
              "plusargs": RUNS},
    "spec": "doc/spec.rst",
    "model": "model/cdf_ref.py",
    "macros": ["cdf_slice", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x256"],
    "platform": "asap7",
    "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/cdf_top.sdc"]},
    "goal": {"figure": "bench_write_lines_per_kcycle", "claimed": None},
    "lineage": LINEAGE,
}

slice_files = sources("rtl/common", "rtl/slice")
slice_design = {
    "top": "cdf_slice",
    "files": slice_files,
    "inc": ["rtl/common"],
    "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "cdf_tb",
              "files": [name for name in top["files"] if name not in slice_files] + BENCH_FILES,
              "inc": [], "data": DATA, "seconds": 40, "instance": "dut.g_slice[0].u_slice",
              "plusargs": RUNS},
    "spec": "doc/spec.rst",
    "model": "model/cdf_ref.py",
    "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64"],
    "platform": "asap7",
    "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/cdf_slice.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": LINEAGE,
}

(ROOT / "design.json").write_text(json.dumps(top, indent=2) + "\n")
(ROOT / "designs" / "cdf_slice.json").write_text(json.dumps(slice_design, indent=2) + "\n")
