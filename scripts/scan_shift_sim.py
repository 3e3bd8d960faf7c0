#!/usr/bin/env python3
"""Shift simulation of every scan chain on the gate-level netlist, against a scan chain description."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_chains import parse as parse_chains  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
MACROS = ("fakeram_256x128", "fakeregfile_64x64")
PERIOD_PS = 5000


class SimulationError(Exception):
    pass


def run(command, log, **kwargs):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **kwargs)
    if result.returncode:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise SimulationError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def write_netlist(database, work, threads):
    netlist = os.path.join(work, "netlist.v")
    log = os.path.join(work, "netlist.log")
    env = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist)
    run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", str(threads),
         os.path.join(SCRIPTS, "scan_netlist.tcl")],
        log, env=env)
    with open(log) as stream:
        for line in stream:
            if line.startswith("note:"):
                print(line.rstrip())
    return netlist


# Standard cells from the kit's slow-corner Liberty, the macros as empty shells, at run time under work
def write_cell_models(work):
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libraries += glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz")
        libraries += glob.glob(f"{LIB_DIR}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_*.lib")
    if len(libraries) != 15:
        raise SimulationError(f"expected 15 Liberty files in {LIB_DIR}, found {len(libraries)}")
    commands = [f"read_liberty -ignore_miss_func {library}" for library in sorted(libraries)]
    commands += [f"read_liberty -lib {LIB_DIR}/{macro}.lib" for macro in MACROS]
    cells = os.path.join(work, "cells.v")
    macros = os.path.join(work, "macros.v")
    commands += [f"write_verilog -noattr -blackboxes {macros}", f"write_verilog -noattr {cells}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"))
    return [cells, macros, os.path.join(SCRIPTS, "scan_shift_cells.v")]


def module_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            body = match.group(2)
            outputs[match.group(1)] = set(re.findall(r"output\s+(?:\[[^\]]*\]\s*)?(\w+)", body))
    return outputs


# Top ports, instances and assigns of the flat netlist
def read_netlist(netlist):
    with open(netlist) as stream:
        text = stream.read()
    match = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not match:
        raise SimulationError(f"{netlist}: no module")
    top = match.group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 0
        ports.append((direction, width, name))
    instances = []
    assigns = []
    body = text[text.index(";", match.end()) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|endmodule)\b", statement):
            continue
        if statement.startswith("assign"):
            assigns.append(statement)
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SimulationError(f"{netlist}: cannot parse statement '{statement[:120]}'")
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3))
        instances.append((instance.group(1), instance.group(2).strip(), pins))
    return top, ports, instances, assigns


def check_netlist(ports, instances, assigns, outputs):
    failures = []
    missing = sorted({master for master, _, _ in instances if master not in outputs})
    physical = []
    for master in missing:
        if all(not pins for other, _, pins in instances if other == master):
            physical.append(master)
        else:
            failures.append(f"model: no model for {master}")

    # Every bit of every output port must have exactly one driver
    drivers = {}
    scalar = {name for direction, width, name in ports if direction == "output" and width == 0}
    bus = {name for direction, width, name in ports if direction == "output" and width > 0}
    bit = re.compile(r"(?<![\w\\$.])(\w+)\s*(\[\d+\])?")

    def count(expression, source):
        for name, index in bit.findall(expression):
            if (name in scalar and not index) or (name in bus and index):
                drivers.setdefault(name + index, []).append(source)

    for master, name, pins in instances:
        for pin, expression in pins:
            if pin in outputs.get(master, ()):
                count(expression, f"{name}/{pin}")
    for statement in assigns:
        target = statement[len("assign"):].split("=")[0]
        count(target, "assign")
    for port, sources in sorted(drivers.items()):
        if len(sources) > 1:
            failures.append(f"netlist: output {port} has {len(sources)} drivers ({', '.join(sources)})")
    return physical, failures


def write_testbench(path, top, ports, chains, pattern_cycles):
    lengths = [chain["length"] for chain in chains]
    parities = [chain["parity"] for chain in chains]
    count = len(chains)
    cycles = max(lengths) + pattern_cycles
    lines = ["// generated by scripts/scan_shift_sim.py; do not edit", "`timescale 1ps/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"  localparam bit PARITY [CHAINS] = '{{{', '.join(map(str, parities))}}};")
    lines.append("")

    # Shift mode: test_mode and scan_en high, resets inactive, functional clocks and data held low
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in ("test_mode", "scan_en") or name.endswith("_rst_n"):
            lines.append(f"  logic {vector}{name} = '1;")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    if not any(name == "scan_clk" for _, _, name in ports):
        raise SimulationError("netlist has no scan_clk port")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append(f"""
  always #{PERIOD_PS // 2} scan_clk = ~scan_clk;

  bit history [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;

  // Xorshift stream for each chain, so that no two chains carry the same pattern
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // scan_in changes after each falling edge; scan_out is sampled at the falling edge after each
  // rising edge, where it must show the bit shifted in LENGTH edges earlier, inverted by PARITY
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
      first_error[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = next_bit(chain);
        scan_in[chain] = history[chain][cycle];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle + 1 - LENGTH[chain]] ^ PARITY[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle + 1;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) failed++;
      $display("chain %0d length %0d parity %0d: %0d bits compared, %0d mismatches%s", chain, LENGTH[chain],
               PARITY[chain], compared[chain], errors[chain],
               errors[chain] != 0 ? $sformatf(", first after shift %0d", first_error[chain]) : "");
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains FAIL", failed, CHAINS);
    $display("scan shift: PASS, %0d chains, %0d shift cycles at %0d ps", CHAINS, CYCLES, {PERIOD_PS});
    $finish;
  end

endmodule""")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb) or gate-level netlist (.v)")
    parser.add_argument("--chains", required=True, help="scan chain description from scripts/write_scan_chains.tcl")
    parser.add_argument("--work", required=True, help="folder for the netlist, models, testbench and build")
    parser.add_argument("--pattern", type=int, default=256, help="shift cycles compared beyond the longest chain")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    try:
        if not os.path.exists(args.design):
            raise SimulationError(f"{args.design} does not exist")
        _, chains = parse_chains(args.chains)
        netlist = write_netlist(args.design, args.work, args.threads) if args.design.endswith(".odb") else args.design
        models = write_cell_models(args.work)
        top, ports, instances, assigns = read_netlist(netlist)
        physical, failures = check_netlist(ports, instances, assigns, module_outputs(models))
        if failures:
            raise SimulationError("\n".join(f"FAIL {failure}" for failure in failures))

        # Physical-only cells have no pins and get empty shells
        shells = os.path.join(args.work, "physical.v")
        with open(shells, "w") as stream:
            stream.write("// generated by scripts/scan_shift_sim.py: pinless physical cells\n")
            for master in physical:
                stream.write(f"module {master}; endmodule\n")
        testbench = os.path.join(args.work, "scan_shift_tb.sv")
        cycles = write_testbench(testbench, top, ports, chains, args.pattern)
        print(f"netlist {netlist}: {len(instances)} instances, {len(chains)} chains, {cycles} shift cycles")

        build = os.path.join(args.work, "obj")
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
             "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1", "--Mdir", build, "-o", "scan_shift",
             testbench, netlist, *models, shells], os.path.join(args.work, "verilator.log"))
        built = time.time()
        print(f"verilator build: {built - started:.0f} s")

        # Registers start from random values, so nothing rests on an initial state
        log = os.path.join(args.work, "simulation.log")
        result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+seed+7", "+verilator+rand+reset+2"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(log, "w") as stream:
            stream.write(result.stdout)
        reports = [line for line in result.stdout.splitlines() if line.startswith(("chain ", "scan shift", "%Fatal", "%Error"))]
        print("\n".join(reports))
        print(f"simulation: {time.time() - built:.1f} s, total {time.time() - started:.0f} s")
        passed = sum(1 for line in reports if re.match(r"chain \d+ .*: \d+ bits compared, 0 mismatches$", line))
        if result.returncode or passed != len(chains) or not any(line.startswith("scan shift: PASS") for line in reports):
            raise SimulationError(f"FAIL shift: {passed} of {len(chains)} chains shift correctly (exit {result.returncode})")
    except (SimulationError, OSError, ValueError) as error:
        print(error if str(error).startswith("FAIL") else f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
