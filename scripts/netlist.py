# Netlist, cell model and simulation helpers for the scan and four-state checks

import json
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
SCRIPTS = Path(__file__).resolve().parent
MACROS = ["fakeram_256x64", "fakeram7_2048x39"]


# Levels that keep another level's design name in a build folder of their own
# (build/LEVEL), such as the top after ECO 1 or ECO 2
DESIGNS = {"evm_top_eco1": "evm_top", "evm_top_eco2": "evm_top"}


class CheckError(Exception):
    pass


def design_of(level):
    return DESIGNS.get(level, level)


def work_dir(check, level):
    folder = Path(os.environ.get("CHECK_DIR", "build/checks")) / check / level
    folder.mkdir(parents=True, exist_ok=True)
    return folder.resolve()


def run(command, log, env=None):
    merged = dict(os.environ, **(env or {}))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=merged)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


# kit views, slow corner; the functions are the same at every corner
def cell_liberty():
    files = []
    for flavour in ["RVT", "LVT", "SLVT"]:
        for group in ["AO", "OA", "SIMPLE"]:
            files.append(LIBERTY_DIR / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_211120.lib.gz")
        files.append(LIBERTY_DIR / f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz")
        files.append(LIBERTY_DIR / f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    for file in files:
        if not file.exists():
            raise CheckError(f"missing kit view {file}")
    return files


def macro_liberty():
    return [LIBERTY_DIR / f"{name}.lib" for name in MACROS]


# Yosys builds a Verilog model of every cell from its Liberty function. It skips the
# integrated clock gates, whose latch output has no function, and the kit's SRAM models
# don't parse in Icarus, so both come from models of our own in scripts/.
def cell_models(work):
    target = work / "asap7_cells.v"
    script = work / "cell_models.ys"
    lines = [f"read_liberty -ignore_miss_func {file}" for file in cell_liberty()]
    lines.append(f"write_verilog -noattr {target}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cell_models.log")
    models = [target, SCRIPTS / "icg_models.v", SCRIPTS / "sram_models.v"]
    for file in models:
        if not file.exists():
            raise CheckError(f"missing model {file}")
    return models


# A database is written out as Verilog without its physical-only cells.
def netlist_from(path, work, name):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing {path}")
    if path.suffix == ".v":
        return path.resolve()
    if path.suffix != ".odb":
        raise CheckError(f"{path} is neither a netlist (.v) nor a database (.odb)")
    target = work / f"{name}.v"
    env = {"DB": str(path.resolve()), "NETLIST": str(target)}
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(SCRIPTS / "write_netlist.tcl")],
        work / f"{name}_write.log", env)
    return target


# The netlists are linked, and flattened if asked, and the top module comes back as Yosys JSON.
def linked_design(netlists, top, work, flatten=True):
    script = work / "link.ys"
    target = work / "linked.json"
    lines = [f"read_liberty -lib {file}" for file in cell_liberty() + macro_liberty()]
    lines += [f"read_verilog {file}" for file in netlists]
    lines.append(f"hierarchy -check -top {top}")
    if flatten:
        lines.append("flatten")
    lines.append(f"write_json {target}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "link.log")
    with open(target) as handle:
        modules = json.load(handle)["modules"]
    return modules[top]


# A bus port, or its bits as ports of their own, as a database may hold them
def port_bits(module, name):
    ports = module["ports"]
    if name in ports:
        return ports[name]["bits"]
    found = {}
    for port, info in ports.items():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
        if match:
            found[int(match[1])] = info["bits"][0]
    if not found or sorted(found) != list(range(len(found))):
        raise CheckError(f"no port {name}")
    return [found[index] for index in range(len(found))]


def icarus(sources, work, top):
    binary = work / "sim.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(file) for file in sources],
        work / "compile.log")
    log = work / "sim.log"
    run(["vvp", "-n", str(binary)], log)
    return log.read_text(errors="replace")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)
