#!/usr/bin/env python3
# Netlist simulation driver

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "scripts/netlist_sim.py"
KIT_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ("L", "SL")

# Delay every flop, latch and SRAM output by 10 ps, the kit models' time step.
# The netlists carry no delays, so without it a register whose clock passes more
# zero-delay buffers than its data source takes data launched at the same edge.
CLOCK_TO_OUTPUT = "0.01"
KIT_TIMESCALE = "1ns/10ps"

# SRAM models and their control ports: clock, enables, addresses
# Each enable is checked whenever it is sampled, each address while its enable is 1.
MACROS = {
    "fakeram7_256x32": [("clk", "ce_in", ["we_in", "addr_in"])],
    "fakeram_256x128": [("clk", "ce_in", ["we_in", "addr_in"])],
    "fakeram_256x64": [("clk", "ce_in", ["we_in", "addr_in"])],
    "fakeram7_64x256": [("clk", "ce_in", ["we_in", "addr_in"])],
    "fakeregfile_64x64": [("rclk", "ren_in", ["raddr_in"]), ("wclk", "wen_in", ["waddr_in"])],
}

# Lane registers under count, as paths below the lane
LANE_INPUT_REGISTER = "u_front/u_input_queue/input_valid"
LANE_OUTPUT_REGISTER = "u_back/u_output_queue/res_out_valid"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "logic", "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always"}


class Failure(Exception):
    pass


def progress(message):
    print(message, flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise Failure(f"{what} {path!r} does not exist")
    return os.path.abspath(path)


def need_tool(name):
    path = shutil.which(name)
    if not path:
        raise Failure(f"tool {name} not found")
    return path


# run a command with a time-out, killing only its own process group
def run(command, log_path, timeout, echo=None):
    progress(f"run: {' '.join(command)}")
    start = time.time()
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))

    def read_output():
        with open(log_path, "w") as log:
            for line in process.stdout:
                log.write(line)
                log.flush()
                lines.append(line.rstrip("\n"))
                if echo and echo(line):
                    progress("  " + line.rstrip("\n"))

    reader = threading.Thread(target=read_output, daemon=True)
    reader.start()
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        reader.join(timeout=10)
        raise Failure(f"time-out after {timeout} s: {command[0]}, see {log_path}")
    reader.join()
    progress(f"run: {command[0]} finished with code {process.returncode} in {time.time() - start:.0f} s")
    return process.returncode, lines


# netlist parsing
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    pattern = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
    instance = re.compile(r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                          re.S)
    for match in pattern.finditer(text):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(";")
        cells = []
        for found in instance.finditer(body, header_end):
            cell_type = found.group(1).lstrip("\\")
            if cell_type in KEYWORDS:
                continue
            cells.append((cell_type, found.group(2).lstrip("\\")))
        modules[name] = cells
    if not modules:
        raise Failure(f"no module found in {path}")
    return modules


def walk(modules, top, prefix=()):
    for cell_type, name in modules[top]:
        path = prefix + (name,)
        if cell_type in modules:
            yield from walk(modules, cell_type, path)
        else:
            yield cell_type, path


def logical(path):
    return "/".join(path).replace(".", "/")


def reference(path):
    parts = []
    for part in path:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return ".".join(parts)


# cell models
def kit_directory(flow_home):
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(directory):
        raise Failure(f"kit model folder {directory} does not exist")
    return directory


# delay the state output of each flop and latch, but never a gated clock
def delay_state_outputs(text, source):
    delayed = []

    def patch(match):
        module = match.group(0)
        if not re.search(r"\baltos_(dff|latch)", module) or re.search(r"\boutput\s+GCLK\b", module):
            return module
        module, count = re.subn(r"\bbuf\s*\((\s*QN?\s*,\s*int_fwire_IQN?\s*)\)",
                                rf"buf #({CLOCK_TO_OUTPUT}) (\1)", module)
        if count != 1:
            raise Failure(f"expected one state output in model {match.group(1)} of {source}, found {count}")
        delayed.append(match.group(1))
        return module

    text = re.sub(r"\bmodule\s+(\w+).*?\bendmodule\b", patch, text, flags=re.S)
    if delayed:
        scales = set(re.sub(r"\s", "", scale) for scale in re.findall(r"`timescale\s+([^\n]+)", text))
        if scales != {KIT_TIMESCALE}:
            raise Failure(f"{source} has time scales {sorted(scales)}, expected {KIT_TIMESCALE} for the delay")
    return text, delayed


def make_cell_models(flow_home, build):
    directory = kit_directory(flow_home)
    folder = os.path.join(build, "cells")
    os.makedirs(folder, exist_ok=True)
    files = []
    delayed = set()
    for group in KIT_FILES:
        found = sorted(name for name in os.listdir(directory)
                       if name.startswith(f"asap7sc7p5t_{group}_RVT_") and name.endswith(".v"))
        if len(found) != 1:
            raise Failure(f"expected one kit model file for {group} in {directory}, found {found}")
        source = os.path.join(directory, found[0])
        text = open(source).read()
        for threshold in THRESHOLDS:
            target = os.path.join(folder, f"{group}_{threshold}.v")
            renamed, names = delay_state_outputs(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text), source)
            delayed.update(names)
            with open(target, "w") as out:
                out.write(f"// Generated by {GENERATOR} from {source}, suffix _R renamed to _{threshold}, "
                          f"flop and latch outputs delayed by {CLOCK_TO_OUTPUT} ns\n")
                out.write(renamed)
            files.append(target)
    if not delayed:
        raise Failure(f"no flop or latch model found in {directory}")
    progress(f"models: {len(files)} kit model copies in {folder}, "
             f"{CLOCK_TO_OUTPUT} ns clock to output on {len(delayed)} flop and latch models")
    return files, delayed


def cell_ports(model_files):
    ports = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            body = match.group(3)
            inputs = []
            outputs = []
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                names = [name.strip() for name in names.split(",") if name.strip()]
                (inputs if kind == "input" else outputs).extend(names)
            ports[match.group(1)] = (inputs, outputs)
    return ports


def make_macro_models(build):
    folder = os.path.join(build, "macros")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "macros_checked.v")
    with open(target, "w") as out:
        out.write(f"// Generated by {GENERATOR} from models/*.v, with checks of unknown controls and read "
                  f"outputs delayed by {CLOCK_TO_OUTPUT} ns\n`timescale {KIT_TIMESCALE}\n\n")
        out.write("module netlist_check;\n    reg armed = 1'b0;\n    integer failures = 0;\nendmodule\n\n")
        for name, ports in MACROS.items():
            source = need_file(os.path.join(REPOSITORY, "models", name + ".v"), "SRAM model")
            text = open(source).read()
            if f"module {name}" not in text or text.count("endmodule") != 1:
                raise Failure(f"unexpected layout of {source}")
            check = []
            for clock, enable, controls in ports:
                for port in [clock, enable] + controls:
                    if not re.search(rf"\b{port}\b", text):
                        raise Failure(f"port {port} not found in {source}")
                condition = " || ".join(f"$isunknown({port})" for port in controls)
                check.append(f"""
    // flag unknown controls once the bench arms the check
    always @(posedge {clock}) begin
        if (netlist_check.armed && ($isunknown({enable}) || ({enable} && ({condition})))) begin
            netlist_check.failures = netlist_check.failures + 1;
            if (netlist_check.failures <= 20)
                $display("FAIL reset-x SRAM control unknown in %m at %0t: {enable} %b{''.join(f' {p} %h' for p in controls)}",
                         $time, {enable}{''.join(f', {p}' for p in controls)});
        end
    end
""")
            text, count = re.subn(r"^(\s*)(\w+_out)\s*<=\s*mem\[", rf"\1\2 <= #{CLOCK_TO_OUTPUT} mem[", text,
                                  flags=re.M)
            if count != 1:
                raise Failure(f"expected one read output in {source} to delay, found {count}")
            out.write(text.replace("endmodule", "".join(check) + "\nendmodule") + "\n")
    progress(f"models: SRAM models with control checks in {target}")
    return target


# X behaviour of the models
def write_cell_check(build, used, ports):
    lines = [f"// Generated by {GENERATOR}", "`timescale 1ns / 1ps", "module cell_x_check;",
             "    integer optimistic = 0;", "    integer pessimistic = 0;", "    integer cells = 0;"]
    body = []
    for index, cell in enumerate(sorted(used)):
        inputs, outputs = ports[cell]
        clocked = "CLK" in inputs
        data = [name for name in inputs if name != "CLK"]
        if not outputs or not data:
            continue
        width = len(data)
        out_width = len(outputs)
        prefix = f"c{index}"
        lines.append(f"    reg [{width - 1}:0] {prefix}_in;")
        lines.append(f"    wire [{out_width - 1}:0] {prefix}_out;")
        lines.append(f"    reg [{out_width - 1}:0] {prefix}_table [0:{2 ** width - 1}];")
        if clocked:
            lines.append(f"    reg {prefix}_clk = 1'b0;")
        connections = [f".{name}({prefix}_in[{bit}])" for bit, name in enumerate(data)]
        connections += [f".{name}({prefix}_out[{bit}])" for bit, name in enumerate(outputs)]
        if clocked:
            connections.append(f".CLK({prefix}_clk)")
        lines.append(f"    {cell} u_{prefix} ({', '.join(connections)});")
        if clocked:
            apply = f"{prefix}_clk = 1'b1; #1; {prefix}_clk = 1'b0; #1; {prefix}_clk = 1'b1; #1;"
        else:
            apply = "#1;"
        body.append(f"""
        // {cell}
        cells = cells + 1;
        for (combination = 0; combination < {2 ** width}; combination = combination + 1) begin
            {prefix}_in = combination; {apply}
            {prefix}_table[combination] = {prefix}_out;
            if ($isunknown({prefix}_out)) begin
                optimistic = optimistic + 1;
                $display("FAIL cell-x {cell}: output %b unknown with known inputs %b", {prefix}_out, {prefix}_in);
            end
        end
        for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1) begin
            for (combination = 0; combination < {2 ** width}; combination = combination + 1) begin
                if (((combination >> bit_index) & 1) == 0) begin
                    {prefix}_in = combination;
                    {prefix}_in[bit_index] = 1'bx;
                    {apply}
                    for (out_index = 0; out_index < {out_width}; out_index = out_index + 1) begin
                        depends = {prefix}_table[combination][out_index] !== {prefix}_table[combination | (1 << bit_index)][out_index];
                        if (depends && {prefix}_out[out_index] !== 1'bx) begin
                            optimistic = optimistic + 1;
                            $display("FAIL cell-x {cell}: output %0d known with input %0d unknown, inputs %b", out_index, bit_index, {prefix}_in);
                        end
                        if (!depends && {prefix}_out[out_index] === 1'bx)
                            pessimistic = pessimistic + 1;
                    end
                end
            end
        end""")
    lines.append("    integer combination;\n    integer bit_index;\n    integer out_index;\n    reg depends;")
    lines.append("    initial begin")
    lines.extend(body)
    lines.append("""
        $display("cell-x: %0d cell types, %0d optimistic and %0d pessimistic single-input cases", cells, optimistic,
                 pessimistic);
        if (optimistic == 0)
            $display("RESULT PASS cell-x");
        else
            $display("RESULT FAIL cell-x");
        $finish;
    end
endmodule""")
    path = os.path.join(build, "cell_x_check.v")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def write_macro_check(build):
    lines = [f"// Generated by {GENERATOR}", "`timescale 1ns / 1ps", "module macro_x_check;",
             "    reg clk = 1'b0;", "    reg ce = 1'b0;", "    reg we = 1'b0;", "    reg [5:0] address = 6'd0;",
             "    reg [31:0] write_data = 32'h0;", "    wire [31:0] read_data;",
             "    reg read_enable = 1'b0;", "    reg write_enable = 1'b0;", "    wire [63:0] file_data;",
             "    fakeram7_256x32 u_ram (.rd_out(read_data), .addr_in({2'b00, address}), .we_in(we), "
             ".wd_in(write_data), .clk(clk), .ce_in(ce));",
             "    fakeregfile_64x64 u_file (.rdata_out(file_data), .raddr_in(address), .ren_in(read_enable), "
             ".rclk(clk), .waddr_in(address), .wen_in(write_enable), .wclk(clk), .wdata_in({2{write_data}}), "
             ".wmask_in({64{1'b1}}));",
             "    task tick; begin #1 clk = 1'b1; #1 clk = 1'b0; end endtask",
             "    initial begin",
             "        ce = 1'b1; we = 1'b1; write_data = 32'h1234_5678; read_enable = 1'b0; write_enable = 1'b1; tick;",
             "        we = 1'b0; write_enable = 1'b0; read_enable = 1'b1; tick;",
             "        ce = 1'bx; read_enable = 1'bx; write_data = 32'h0; tick;",
             "        $display(\"macro-x fakeram7_256x32 read enable unknown: output %h\", read_data);",
             "        $display(\"macro-x fakeregfile_64x64 read enable unknown: output %h\", file_data);",
             "        ce = 1'b1; we = 1'bx; write_enable = 1'bx; read_enable = 1'b1; tick;",
             "        ce = 1'b1; we = 1'b0; write_enable = 1'b0; tick;",
             "        $display(\"macro-x fakeram7_256x32 write enable unknown: word read back %h\", read_data);",
             "        $display(\"macro-x fakeregfile_64x64 write enable unknown: word read back %h\", file_data);",
             "        $finish;",
             "    end",
             "endmodule"]
    path = os.path.join(build, "macro_x_check.v")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def check_models(build, cell_files, used, ports, timeout):
    progress(f"cell-x: checking {len(used)} cell types with one unknown input at a time")
    source = write_cell_check(build, used, ports)
    binary = os.path.join(build, "cell_x_check.vvp")
    code, lines = run(["iverilog", "-g2012", "-o", binary, "-s", "cell_x_check", source] + cell_files,
                      os.path.join(build, "cell_x_check.compile.log"), timeout)
    if code != 0:
        raise Failure(f"cell model check does not compile, see {build}/cell_x_check.compile.log")
    code, lines = run(["vvp", "-n", binary], os.path.join(build, "cell_x_check.log"), timeout,
                      echo=lambda line: line.startswith(("cell-x", "FAIL", "RESULT")))
    if code != 0 or "RESULT PASS cell-x" not in lines:
        raise Failure("a kit cell model turns an unknown input into a known output")

    # The project's SRAM models are only reported on, because their run-time
    # copies carry checks of unknown controls.
    source = write_macro_check(build)
    binary = os.path.join(build, "macro_x_check.vvp")
    models = [os.path.join(REPOSITORY, "models", name + ".v") for name in ("fakeram7_256x32", "fakeregfile_64x64")]
    code, lines = run(["iverilog", "-g2012", "-o", binary, "-s", "macro_x_check", source] + models,
                      os.path.join(build, "macro_x_check.compile.log"), timeout)
    if code != 0:
        raise Failure(f"SRAM model check does not compile, see {build}/macro_x_check.compile.log")
    code, lines = run(["vvp", "-n", binary], os.path.join(build, "macro_x_check.log"), timeout,
                      echo=lambda line: line.startswith("macro-x"))
    found = [line for line in lines if line.startswith("macro-x")]
    if code != 0 or len(found) != 4:
        raise Failure("SRAM model check gave no result")
    for line in found:
        value = line.split()[-1]
        if not re.fullmatch(r"[0-9a-fxz]+", value):
            raise Failure(f"SRAM model check gave an unparsed line: {line}")
        if "x" not in value:
            case = line.split(":")[0].split(None, 1)[1]
            progress(f"macro-x: NOTE {case} leaves a known value, so the run-time copies check their controls")


# sources of each level
def rtl_files():
    design = json.load(open(need_file(os.path.join(REPOSITORY, "designs", "dict_cluster.json"), "design file")))
    return [need_file(os.path.join(REPOSITORY, name), "RTL file") for name in design["files"]]


def prepare_cluster_netlist(path, build):
    # Drop an empty dict_lane module from the cluster netlist, because the lane
    # netlist defines it.
    text = open(path).read()
    match = re.search(r"\bmodule\s+dict_lane\s*\(.*?\bendmodule\b", text, re.S)
    if not match:
        return path
    if re.search(r"\)\s*;.*?\b\w+_ASAP7_75t_\w+\s", match.group(0), re.S):
        raise Failure(f"{path} defines dict_lane with cells, expected it as a black box")
    target = os.path.join(build, "cluster_netlist.v")
    with open(target, "w") as out:
        out.write(f"// Generated by {GENERATOR} from {path}, empty dict_lane removed\n")
        out.write(text[:match.start()] + text[match.end():])
    progress(f"netlist: removed the empty dict_lane module of {path}")
    return target


def find_flop(lane_cells, ports, pattern_path):
    pattern = re.compile(r"(^|/)" + re.escape(pattern_path) + r"(\$|_reg\b|$)")
    found = [(cell, path) for cell, path in lane_cells if pattern.search(logical(path))]
    if len(found) != 1:
        raise Failure(f"expected one flop for {pattern_path} in the lane netlist, found "
                      f"{[logical(path) for _, path in found]}")
    cell, path = found[0]
    if cell not in ports or "CLK" not in ports[cell][0]:
        raise Failure(f"{logical(path)} is a {cell}, not a flop")
    outputs = ports[cell][1]
    if len(outputs) != 1:
        raise Failure(f"flop {cell} has outputs {outputs}")
    progress(f"netlist: {pattern_path} is {cell} {logical(path)}, pin {outputs[0]}")
    return path, outputs[0]


def lane_instances(cluster_modules):
    lanes = {}
    for cell, path in walk(cluster_modules, "dict_cluster"):
        if cell == "dict_lane":
            match = re.search(r"u_lane_?(\d)$", logical(path))
            if not match:
                raise Failure(f"lane instance {logical(path)} has no lane number in its name")
            lanes[int(match.group(1))] = path
    if sorted(lanes) != list(range(8)):
        raise Failure(f"expected lanes 0 to 7 in the cluster netlist, found {sorted(lanes)}")
    return lanes


def write_probes(build, lanes, input_register, output_register):
    path = os.path.join(build, "latency_probes.svh")
    with open(path, "w") as out:
        out.write(f"// Generated by {GENERATOR}\n")
        for lane in range(8):
            base = "dut." + reference(lanes[lane])
            out.write(f"    assign lane_input_register[{lane}] = {base}.{input_register};\n")
            out.write(f"    assign lane_output_register[{lane}] = {base}.{output_register};\n")
    return path


def read_settings(path):
    plusargs = []
    for number, line in enumerate(open(need_file(path, "settings file")), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[a-z_]+", fields[0]) or not re.fullmatch(r"-?[\d.]+", fields[1]):
            raise Failure(f"{path} line {number} is not a setting: {line!r}")
        plusargs.append(f"+{fields[0]}={fields[1]}")
    return plusargs


def main():
    parser = argparse.ArgumentParser(description="Four-state reset test and latency count on netlists")
    parser.add_argument("test", choices=["reset-x", "latency", "cell-x"])
    parser.add_argument("--level", choices=["lane", "cluster"], default="cluster")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--cluster-netlist")
    parser.add_argument("--rtl", action="store_true", help="simulate the cluster RTL instead of netlists")
    parser.add_argument("--build", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--settings", help="file of 'name value' lines passed to the bench")
    parser.add_argument("--models", nargs="*", default=[], help="more cell models for the cell-x check")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    build = os.path.join(os.path.abspath(arguments.build), arguments.name)
    os.makedirs(build, exist_ok=True)
    if arguments.test == "cell-x":
        subject = "the kit cell models" + (" and " + " ".join(arguments.models) if arguments.models else "")
    else:
        subject = f"the {arguments.level} {'RTL' if arguments.rtl else 'netlist'}"
    progress(f"== {arguments.name}: {arguments.test} on {subject}, build folder {build}")
    try:
        need_tool("iverilog")
        need_tool("vvp")
        if arguments.test == "latency" and arguments.level != "cluster":
            raise Failure("the latency count runs on the cluster only")
        if arguments.rtl and arguments.level != "cluster":
            raise Failure("the RTL run is for the cluster benches")

        # cell models and their X behaviour
        cell_files, delayed = make_cell_models(arguments.flow_home, build)
        macro_file = make_macro_models(build)
        ports = cell_ports(cell_files)

        # every kit cell, and any other models given
        if arguments.test == "cell-x":
            extra = [need_file(path, "cell model") for path in arguments.models]
            extra_ports = cell_ports(extra)
            if arguments.models and not extra_ports:
                raise Failure(f"no cell model found in {arguments.models}")
            ports.update(extra_ports)
            check_models(build, cell_files + extra, set(ports), ports, arguments.timeout)
            progress(f"PASS {arguments.name}")
            return 0

        # sources and registers under count
        if arguments.rtl:
            sources = rtl_files()
            used = {"ICGx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L", "AO22x2_ASAP7_75t_L"}
            lanes = {lane: (f"u_lane_{lane}",) for lane in range(8)}
            input_register = reference(tuple(LANE_INPUT_REGISTER.split("/")))
            output_register = reference(tuple(LANE_OUTPUT_REGISTER.split("/")))
        else:
            lane_netlist = need_file(arguments.lane_netlist, "lane netlist")
            lane_modules = read_netlist(lane_netlist)
            if "dict_lane" not in lane_modules:
                raise Failure(f"{lane_netlist} does not define dict_lane")
            lane_cells = list(walk(lane_modules, "dict_lane"))
            used = {cell for cell, _ in lane_cells}
            sources = [lane_netlist]
            if arguments.level == "cluster":
                cluster_netlist = need_file(arguments.cluster_netlist, "cluster netlist")
                cluster_modules = read_netlist(cluster_netlist)
                if "dict_cluster" not in cluster_modules:
                    raise Failure(f"{cluster_netlist} does not define dict_cluster")
                cluster_modules.pop("dict_lane", None)
                lanes = lane_instances(cluster_modules)
                used |= {cell for cell, _ in walk(cluster_modules, "dict_cluster") if cell != "dict_lane"}
                sources.append(prepare_cluster_netlist(cluster_netlist, build))
            if arguments.test == "latency":
                path, pin = find_flop(lane_cells, ports, LANE_INPUT_REGISTER)
                input_register = reference(path) + "." + pin
                path, pin = find_flop(lane_cells, ports, LANE_OUTPUT_REGISTER)
                output_register = reference(path) + "." + pin
            progress(f"netlist: {len(lane_cells)} cells in the lane, {len(used)} cell types in all")
        used_cells = {cell for cell in used if cell not in MACROS}
        missing = sorted(cell for cell in used_cells if cell not in ports)
        if missing:
            raise Failure(f"no model for cells {missing}")
        undelayed = sorted(cell for cell in used_cells if "CLK" in ports[cell][0] and "GCLK" not in ports[cell][1]
                           and cell not in delayed)
        if undelayed:
            raise Failure(f"no clock-to-output delay in the models of {undelayed}")
        check_models(build, cell_files, used_cells, ports, min(arguments.timeout, 600))

        # bench
        bench = {("reset-x", "lane"): "reset_x_lane_tb", ("reset-x", "cluster"): "reset_x_cluster_tb",
                 ("latency", "cluster"): "latency_cluster_tb"}[(arguments.test, arguments.level)]
        bench_folder = os.path.join(REPOSITORY, "tb", "netlist")
        bench_file = need_file(os.path.join(bench_folder, bench + ".sv"), "bench")
        need_file(os.path.join(bench_folder, "netlist_bench.svh"), "bench include file")
        if arguments.test == "latency":
            write_probes(build, lanes, input_register, output_register)
        plusargs = read_settings(arguments.settings) if arguments.settings else []

        # compile
        binary = os.path.join(build, bench + ".vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-I", build, "-I", bench_folder, "-s", bench, "-s",
                   "netlist_check", bench_file] + sources + cell_files + [macro_file]
        code, lines = run(command, os.path.join(build, "compile.log"), arguments.timeout)
        errors = [line for line in lines if re.search(r"\berror\b|syntax|Unknown module", line, re.I)]
        if code != 0 or errors:
            for line in errors[:10]:
                progress("  " + line)
            raise Failure(f"compile failed, see {build}/compile.log")

        # simulate
        code, lines = run(["vvp", "-n", binary] + plusargs, os.path.join(build, "run.log"), arguments.timeout,
                          echo=lambda line: not line.startswith("VCD"))
        results = [line for line in lines if line.startswith("RESULT ")]
        failed = [line for line in lines if line.startswith("FAIL")]
        if code != 0:
            raise Failure(f"simulator exited with code {code}, see {build}/run.log")
        if len(results) != 1:
            raise Failure(f"bench gave {len(results)} result lines, see {build}/run.log")
        if failed or not results[0].startswith("RESULT PASS"):
            raise Failure(f"{results[0]}, see {build}/run.log")
    except Failure as error:
        progress(f"FAIL {arguments.name}: {error}")
        return 1
    progress(f"PASS {arguments.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
