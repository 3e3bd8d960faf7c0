#!/usr/bin/env python3
# The asynchronously asserted output of each reset synchronizer (rst_n_ready) may only gate
# ready and valid outputs. A flop reached from it through logic could take an edge inside its
# setup window, so any such flop fails this check.
import json
import re
import subprocess
import sys
import tempfile

STOP = ":-$dff:-$sdff:-$adff:-$dffe:-$sdffe:-$sdffce:-$adffe:-$aldff:-$dlatch:-$mem_v2"


def main():
    design_path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    design = json.load(open(design_path))
    extra = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v",
             "tb/macros/ICGx1_ASAP7_75t_R.v"]
    instances = ["u_core_reset", "u_cfg_reset", "u_tx_reset"]

    # one yosys run, one marker line per query
    lines = [f"read_slang {' '.join(design['files'] + extra)} --top {design['top']}",
             f"hierarchy -top {design['top']}",
             "proc",
             "flatten",
             "opt_clean"]
    for instance in instances:
        source = f"w:{instance}.rst_n_ready %ci1:+$or"
        lines.append(f"log @@query {instance} flops")
        lines.append(f"select -list {source} %co*{STOP} %co1 t:*dff* t:$mem* %u %i")
        lines.append(f"log @@query {instance} outputs")
        lines.append(f"select -list {source} %co*{STOP} o:* %i")
    lines.append("log @@query end")
    script = "\n".join(lines) + "\n"

    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write(script)
    run = subprocess.run(["yosys", "-s", handle.name], capture_output=True, text=True, timeout=900)
    if run.returncode != 0:
        print(run.stdout[-3000:], run.stderr[-3000:])
        print("FAIL: yosys did not run")
        return 1

    # split the log at each select command
    blocks = re.split(r"^@@query [^\n]*\n", run.stdout, flags=re.M)[1:-1]
    if len(blocks) != 2 * len(instances):
        print(f"FAIL: expected {2 * len(instances)} select results, read {len(blocks)}")
        return 1

    failed = False
    for index, instance in enumerate(instances):
        flops = re.findall(r"^\S+/(\S+)$", blocks[2 * index], re.M)
        outputs = re.findall(r"^\S+/(\S+)$", blocks[2 * index + 1], re.M)
        if not outputs:
            print(f"FAIL: {instance}.rst_n_ready reaches no output port (not found?)")
            failed = True
        for flop in flops:
            print(f"FAIL: {instance}.rst_n_ready reaches flop {flop}")
            failed = True
        print(f"{instance}.rst_n_ready gates {len(outputs)} outputs: {' '.join(sorted(outputs))}")

    print("reset fanout: FAIL" if failed else "reset fanout: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
