# ============================================================================
# gate_sim.py
# Icarus runs of the RTL or of gate-level netlists
# ============================================================================

import glob
import os
import re
import subprocess
import sys
import traceback

KIT_SUFFIXES = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
DATA_INPUTS = re.compile(r"(_data|_addr|_tag|_op|_sectors|_rdata|_paddr|_pwdata)$")
MODEL_DIR = "models"
RTL_DIRS = ("lib", "slice", "top")


class CheckFailed(Exception):
    pass


def finish(failures):
    if failures:
        print(f"{len(failures)} failure(s)")
        print("CHECK FAIL", flush=True)
        sys.exit(1)
    print("CHECK PASS", flush=True)
    sys.exit(0)


def run(body):
    """Run body(), which returns a list of failures. An exception fails."""
    try:
        failures = body()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        print("FAIL the check stopped on an exception")
        failures = ["exception"]
    finish(failures)


# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------


def cell_library(work):
    """One file of ASAP7 cell models in all three flavours. The kit ships
    the RVT models only, so the others are renamed copies."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        raise CheckFailed(f"expected five RVT model files in {kit}, found {len(sources)}")
    path = os.path.join(work, "asap7_cells.v")
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
    seen = set()

    # Every flop and latch output gets 10 ps. With zero delay, a flop behind
    # a deeper clock tree would take its neighbour's new value.
    delayed_output = re.compile(r"^(\s*)buf\s*\((QN?),", re.M)
    with open(path, "w") as out:
        for source in sources:
            text = open(source).read()

            def keep_first(match):
                if match.group(1) in seen:
                    return ""
                seen.add(match.group(1))
                return match.group(0)
            text = primitive.sub(keep_first, text)
            if "_SEQ_" in source:
                text = delayed_output.sub(r"\1buf #(0.01) (\2,", text)
            for suffix in KIT_SUFFIXES:
                flavoured = text if suffix == "R" else text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
                if suffix != "R":
                    flavoured = primitive.sub("", flavoured)
                out.write(flavoured + "\n")
        for suffix in KIT_SUFFIXES:
            for cell in PHYSICAL_CELLS:
                out.write(f"module {cell}_ASAP7_75t_{suffix}; endmodule\n")
    return path


# ----------------------------------------------------------------------------
# Design files and ports
# ----------------------------------------------------------------------------


def design_files(netlists):
    """Sources of the design: the RTL when netlists is ['rtl'], else the
    netlists with the kit cells. The SRAM models come in either case."""
    models = sorted(glob.glob(os.path.join(MODEL_DIR, "*.sv")))
    if not models:
        raise CheckFailed(f"no SRAM models in {MODEL_DIR}")
    if netlists == ["rtl"]:
        files = []
        for folder in RTL_DIRS:
            found = sorted(glob.glob(os.path.join("rtl", folder, "*.sv")))
            if not found:
                raise CheckFailed(f"no RTL in rtl/{folder}")
            files += found
        return files + models, True
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise CheckFailed(f"netlist {netlist} not found")
    return list(netlists) + models, False


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckFailed("unbalanced parentheses in a module header")


def module_ports(files, module):
    """Ports of module as (direction, width, name), from an ANSI or a
    non-ANSI header."""
    direction_word = re.compile(r"^(input|output|inout)\b")
    width_range = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
    for path in files:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        start = re.search(rf"\bmodule\s+{module}\b", text)
        if not start:
            continue
        position = start.end()
        if text[position:].lstrip().startswith("#"):
            position = matching_paren(text, text.index("(", position)) + 1
        open_paren = text.index("(", position)
        header = text[open_paren + 1:matching_paren(text, open_paren)]
        if re.search(r"\b(input|output|inout)\b", header):
            items = header.split(",")
        else:
            body = text[open_paren:text.index("endmodule", open_paren)]
            items = []
            for statement in body.split(";"):
                statement = statement.strip()
                match = direction_word.match(statement)
                if match:
                    first, *rest = statement.split(",")
                    items += [first] + rest

        ports = []
        direction, width = None, 1
        for item in items:
            item = " ".join(item.split())
            match = direction_word.match(item)
            if match:
                direction = match.group(1)
                bits = width_range.search(item)
                width = abs(int(bits.group(1)) - int(bits.group(2))) + 1 if bits else 1
            if direction is None:
                raise CheckFailed(f"port list of {module} in {path} not understood")
            name = re.findall(r"[A-Za-z_][\w$]*", width_range.sub("", item))[-1]
            ports.append((direction, width, name))
        if not ports:
            raise CheckFailed(f"no ports read for {module} in {path}")
        return ports
    raise CheckFailed(f"module {module} not found in the design files")


def write_dut(work, module, ports, driven, values=None, unknown_data=True, name="dut"):
    """dut.svh: one signal a port, quiet values on inputs that the
    testbench leaves alone, and the instance. Data inputs may start
    unknown, so that the control logic is seen not to depend on them."""
    values = values or {}
    lines = []
    for direction, width, port in ports:
        lines.append(f"logic [{width - 1}:0] {port};")
    lines.append("initial begin")
    for direction, width, port in ports:
        if direction != "input" or port in driven:
            continue
        if port in values:
            value = values[port]
        elif unknown_data and DATA_INPUTS.search(port):
            value = "'x"
        else:
            value = "'0"
        lines.append(f"  {port} = {value};")
    lines.append("end")
    connections = ",\n".join(f"  .{port}({port})" for _, _, port in ports)
    lines.append(f"{module} {name} (\n{connections}\n);")
    path = os.path.join(work, "dut.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------


def simulate(work, top, testbench, files, rtl, defines=(), timeout=3600):
    """Compile with Icarus and run. Returns the simulation's output lines."""
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    sources = list(files)
    if not rtl:
        sources.insert(0, cell_library(work))
    binary = os.path.join(work, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, "-I", work]
    command += [f"-D{define}" for define in defines]
    command += sources + [testbench]
    print(" ".join(command[:8]), f"... ({len(sources) + 1} files)", flush=True)
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print("\n".join(errors[-30:]))
        raise CheckFailed(f"iverilog failed with exit {compiled.returncode}")

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout, cwd=work)
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise CheckFailed(f"vvp failed with exit {result.returncode}")
    return result.stdout.splitlines()


def verdict_lines(lines):
    """The testbench's FIGURE, NOTE and FAIL lines, echoed. It must end with
    a line SIMULATION DONE, or the run did not finish."""
    failures = []
    done = False
    for line in lines:
        if line.startswith(("FIGURE ", "NOTE ")):
            print(line)
        elif line.startswith("FAIL "):
            print(line)
            failures.append(line)
        elif line.strip() == "SIMULATION DONE":
            done = True
    if not done:
        print("FAIL the simulation ended before SIMULATION DONE")
        failures.append("unfinished")
    return failures
