#!/usr/bin/env python3
"""Run the engine unit testbench at several engine counts.

The testbench is built with Verilator by default. Another simulator that takes
a file list (-f), --top and -G can be used by setting ENGINE_SIM to its command.
"""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

SOURCES = [
    "rtl/common/tbm_clock_gate.sv",
    "rtl/common/tbm_ram_64x64.sv",
    "rtl/common/tbm_ram_128x64.sv",
    "rtl/common/tbm_ram_64x28.sv",
    "models/fakeregfile_64x64.sv",
    "models/fakeregfile_128x64.sv",
    "models/fakeram7_64x28.sv",
    "rtl/slice/tbm_engine_entries.sv",
    "rtl/slice/tbm_engine_free_list.sv",
    "rtl/slice/tbm_engine_wdone.sv",
    "rtl/slice/tbm_engine.sv",
    "tests/unit/engine/ICGx1_ASAP7_75t_R.sv",
    "tests/unit/engine/tb_engine.sv",
]

# (engines, row bits); ids in the test reach 27 * N_ENGINES, so 2 to 4 engines
CONFIGS = [(4, 6), (2, 7), (3, 7)]


def run(command, cwd, log):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    return result.returncode, text


def verilator(engines, row_bits, seed, folder):
    build = folder / "obj"
    build.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / s) for s in SOURCES]
    compile_command = [
        "verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_engine",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
        f"-GN_ENGINES={engines}", f"-GROW_BITS={row_bits}", f"-GSEED={seed}",
        "--Mdir", str(build), "-o", "tb_engine",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ] + files
    code, text = run(compile_command, folder, folder / "compile.log")
    if code != 0:
        return code, text
    return run([str(build / "tb_engine"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
               folder, folder / "run.log")


def other_simulator(command, engines, row_bits, seed, folder):
    file_list = folder / "files.f"
    file_list.write_text("".join(str(ROOT / s) + "\n" for s in SOURCES))
    full = shlex.split(command) + [
        "-f", str(file_list), "--top", "tb_engine",
        f"-GN_ENGINES={engines}", f"-GROW_BITS={row_bits}", f"-GSEED={seed}",
    ]
    return run(full, folder, folder / "run.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "engine" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    command = os.environ.get("ENGINE_SIM", "")
    passed = 0
    failed = 0
    for engines, row_bits in CONFIGS:
        folder = Path(args.build) / f"n{engines}"
        folder.mkdir(parents=True, exist_ok=True)
        if command:
            code, text = other_simulator(command, engines, row_bits, args.seed, folder)
        else:
            code, text = verilator(engines, row_bits, args.seed, folder)
        lines = text.splitlines()
        verdict = code == 0 and "PASS" in lines
        summary = [line for line in lines if line.startswith(("engine ", "ERROR", "FAIL"))]
        for line in summary[:12]:
            print(f"  {line}")
        if verdict:
            passed += 1
            print(f"N_ENGINES={engines}: PASS")
        else:
            failed += 1
            if not summary:
                print("\n".join(lines[-20:]))
            print(f"N_ENGINES={engines}: FAIL (exit {code}, log in {folder})")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
