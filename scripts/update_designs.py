#!/usr/bin/env python3
# Write the file lists of the design descriptions from the RTL and the bench
import glob, json, re, os
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

rtl = sorted(glob.glob("rtl/*.v"))
defined, uses = {}, {}
for path in rtl:
    code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for name in re.findall(r"\bmodule\s+(\w+)", code):
        defined[name] = path
        uses.setdefault(path, set())
    words = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", code, flags=re.M | re.S))
    uses[path] = words

def tree(top):
    seen, waiting = [], [top]
    while waiting:
        name = waiting.pop()
        path = defined.get(name)
        if not path or path in seen:
            continue
        seen.append(path)
        waiting += [word for word in uses[path] if word in defined]
    return seen

models = sorted(glob.glob("model/*.sv"))
# Bench files in the bench's own order, packages ahead of what imports them
listed = [line.strip() for line in open("tb/bench.f") if line.strip().endswith(".sv")] if os.path.exists("tb/bench.f") else []
benches = [path for path in listed if path.startswith("tb/") and path.count("/") == 1 and os.path.exists(path)]
extra = sorted(path for path in glob.glob("tb/*.sv") if path not in benches)
benches = [path for path in extra if path.endswith("_pkg.sv")] + benches + [path for path in extra if not path.endswith("_pkg.sv")]
models = [path for path in listed if path.startswith("model/") and os.path.exists(path)] + [path for path in models if path not in listed]
plusargs = ["+test=" + name for name in
            "workload fates backpressure,held_write zero_profile far core_reset,core_reset_ready "
            "cfg_reset,cfg_reset_valids config limits,dropped slot_lists wrap far_held".split()]
top_macros = ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "impairment_slice", "release_scheduler"]

def design(top, files, bench_files, reset, macros, instance=None, more_resets=None):
    bench = {"top": "impairment_engine_tb", "files": bench_files, "inc": [], "data": [], "plusargs": plusargs}
    if instance:
        bench["instance"] = instance
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
        "reset": reset,
    }
    if more_resets:
        entry["more_resets"] = more_resets
    entry.update({
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": models[0] if len(models) == 1 else (models or None),
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [f"constraints/{top}/func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]},
    })
    return entry

async_low = {"active": "low", "sync": False}
top = design("impairment_engine", rtl, models + benches, {"port": "rst_n", **async_low}, top_macros,
             more_resets=[{"port": "cfg_rst_n", **async_low}])
open("design.json", "w").write(json.dumps(top, indent=2) + "\n")

for block, instance, macros in (("impairment_slice", "dut.u_slice_0", ["fakeram_256x128", "fakeram7_256x32"]),
                                ("release_scheduler", "dut.u_scheduler", ["fakeram_256x64"])):
    own = sorted(tree(block)) if block in defined else []
    rest = [path for path in rtl if path not in own]
    entry = design(block, own, rest + models + benches, {"port": "rst_n", "active": "low", "sync": True}, macros, instance)
    open(f"designs/{block}.json", "w").write(json.dumps(entry, indent=2) + "\n")
    print(block, own)
print("top", len(rtl), "files; bench", models + benches)
