#!/usr/bin/env python3
"""Reset-free registers at the code memory's pins.

Usage: scripts/code_memory_reset.py OUTPUT_FOLDER [RTL_FILE...]

A file given after the folder stands in for the design file of the same name.
"""
import json
import os
import subprocess
import sys

PREFIX = "CODE MEMORY RESET"
MACRO = "RM_IHPSG13_1P_256x16_c2_bm_bist"
CLOCK_PIN = "A_CLK"
ENABLE_PIN = "A_MEN"

# Yosys register cells, by whether they carry a reset
PLAIN_REGISTERS = {"$dff", "$dffe"}
RESET_REGISTERS = {
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
    "$sdff", "$sdffe", "$sdffce",
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def fail(message):
    print(f"{PREFIX} FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("usage: scripts/code_memory_reset.py OUTPUT_FOLDER [RTL_FILE...]")
    out = sys.argv[1]
    replacements = sys.argv[2:]

    # RTL sources
    try:
        with open("design.json") as handle:
            design = json.load(handle)
        sources = list(design["files"])
        top = design["top"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"could not read design.json: {error}")
    if not sources:
        fail("design.json lists no RTL files")
    for replacement in replacements:
        if not os.path.isfile(replacement):
            fail(f"{replacement} is missing")
        matches = [i for i, f in enumerate(sources) if os.path.basename(f) == os.path.basename(replacement)]
        if not matches:
            fail(f"{replacement} replaces no design file")
        for index in matches:
            sources[index] = replacement
    for source in sources:
        if not os.path.isfile(source):
            fail(f"{source} is missing")

    sram_dir = os.environ.get("SRAM_DIR")
    if not sram_dir:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            fail("neither SRAM_DIR nor PDK_ROOT is set")
        sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram")
    stdcell_lib = os.environ.get("STDCELL_LIB_TYP") or os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    libs = [stdcell_lib, os.path.join(sram_dir, "lib", f"{MACRO}_typ_1p20V_25C.lib"),
            os.path.join(sram_dir, "lib", "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib")]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"{lib} is missing")

    # Elaborate and flatten
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, "elaborated.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        f"read_slang -D SYNTHESIS --top {top} --ignore-assertions {' '.join(sources)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    log = os.path.join(out, "yosys.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=600)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past 600 s, see {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"yosys failed, see {log}")

    try:
        with open(netlist) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, KeyError, ValueError) as error:
        fail(f"could not read {netlist}: {error}")

    # Bit drivers and names
    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
    inputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                inputs[bit] = name
    bit_name = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = f"{name}[{offset}]" if len(net["bits"]) > 1 else name

    memories = [name for name, cell in module["cells"].items() if cell["type"] == MACRO]
    if len(memories) != 1:
        fail(f"expected one instance of {MACRO}, found {len(memories)}")
    memory = module["cells"][memories[0]]

    def registers_behind(bits):
        """Registers in the fan-in of the bits, through logic only."""
        found = {}
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in inputs:
                fail(f"a pin reaches the input port {inputs[bit]} through logic alone")
            if bit not in driver:
                fail(f"net {bit_name.get(bit, bit)} has no driver")
            name = driver[bit]
            cell = module["cells"][name]
            kind = cell["type"]
            if kind in PLAIN_REGISTERS or kind in RESET_REGISTERS:
                found[bit_name.get(bit, name)] = kind
            elif kind in LATCHES:
                fail(f"latch {name} drives a pin")
            elif kind.startswith("$"):
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        stack.extend(b for b in cell["connections"][port] if isinstance(b, int))
            else:
                fail(f"cell {name} of type {kind} lies between a register and a pin")
        return found

    # Pins other than the clock and the enable
    checked = {}
    for pin, direction in memory["port_directions"].items():
        if direction != "input" or pin in (CLOCK_PIN, ENABLE_PIN):
            continue
        for register, kind in registers_behind(memory["connections"][pin]).items():
            checked.setdefault(register, (kind, set()))[1].add(pin)
    enable = registers_behind(memory["connections"][ENABLE_PIN])

    if not checked:
        fail(f"no register drives a pin of {memories[0]} other than {CLOCK_PIN} and {ENABLE_PIN}")
    reset = {register: value for register, value in checked.items() if value[0] in RESET_REGISTERS}
    for register, (kind, pins) in sorted(reset.items()):
        print(f"{PREFIX} FAIL register {register} ({kind}) has a reset and drives {', '.join(sorted(pins))}")
    if reset:
        sys.exit(1)
    print(f"{PREFIX} PASS {len(checked)} register bits drive the code memory's pins other than "
          f"{ENABLE_PIN}, none with a reset; {ENABLE_PIN} from {', '.join(sorted(enable)) or 'no register'}")


if __name__ == "__main__":
    main()
