#!/usr/bin/env python3
import argparse
import os
import re
import resource
import shutil
import subprocess
import sys
import time

MEMORY_LIMIT = 8 * 1024 ** 3


def fail(name, message):
    print(f"model {name}: FAIL {message}")
    return False


def set_constants(text, settings):
    for setting in settings:
        key, _, value = setting.partition("=")
        pattern = re.compile(rf"^(\s*){re.escape(key)}:\s*[^;]+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{key}: {value};", text, count=1)
        if count != 1:
            raise ValueError(f"no constant {key}")
    return text


def beats(log):
    lines = []
    for match in re.finditer(r'^Rule "([^"]+)"(.*) fired\.$', log, re.MULTILINE):
        name, params = match.group(1), match.group(2)
        fields = []
        for param in re.findall(r"(\w+): (\w+)", params):
            key, value = param
            if value == "false" or key == "len" and name != "AR" or key == "i" and name == "idle":
                continue
            if value == "true":
                fields.append(key)
                continue
            fields.append(f"{key} {re.sub(r'^(Txn|Id)_', '', value)}")
        lines.append(" ".join([name] + fields))
    return lines


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


def run(model, build, settings, uncovered, timeout, threads):
    name = os.path.splitext(os.path.basename(model))[0]
    if settings:
        name += "-" + "-".join(s.replace("=", "") for s in settings).lower()
    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            return fail(name, f"{tool} not found (apt-get install rumur gcc)")

    os.makedirs(build, exist_ok=True)
    with open(model) as handle:
        text = handle.read()
    try:
        text = set_constants(text, settings)
    except ValueError as error:
        return fail(name, str(error))
    source = os.path.join(build, name + ".m")
    with open(source, "w") as handle:
        handle.write(text)

    verifier_c = os.path.join(build, name + ".c")
    verifier = os.path.join(build, name)
    log_path = os.path.join(build, name + ".log")
    steps = [
        ["rumur", "--quiet", "--deadlock-detection", "stuck", "--threads", str(threads),
         "--output", verifier_c, source],
        ["cc", "-O2", "-mcx16", "-o", verifier, verifier_c, "-lpthread"],
    ]
    for step in steps:
        result = subprocess.run(step, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            return fail(name, f"{step[0]} exited with {result.returncode}")

    start = time.monotonic()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run([verifier], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, preexec_fn=limit_memory)
        except subprocess.TimeoutExpired:
            return fail(name, f"no result within {timeout} s ({log_path})")
    elapsed = time.monotonic() - start
    with open(log_path) as handle:
        log = handle.read()

    explored = re.search(r"(\d+) states, (\d+) rules fired", log)
    if explored is None:
        return fail(name, f"verifier exited with {result.returncode} and no state count ({log_path})")
    summary = f"{explored.group(1)} states, {explored.group(2)} rules, {elapsed:.1f} s"

    unreached = re.findall(r'cover "([^"]+)" not hit', log)
    errors = re.search(r"(\d+) error\(s\) found", log)
    only_covers = (errors is not None and int(errors.group(1)) == len(unreached)
                   and "error trace for" not in log)
    if ("No error found." not in log or result.returncode != 0) and not only_covers:
        error = re.search(r"error trace for the error:\s*\n\s*(.+)", log)
        reason = error.group(1).strip() if error else f"exit code {result.returncode}"
        trace = beats(log)
        trace_path = os.path.join(build, name + ".trace")
        with open(trace_path, "w") as handle:
            handle.write("\n".join(trace) + "\n")
        print("\n".join(f"  {line}" for line in trace))
        return fail(name, f"{reason}; {summary}; trace in {trace_path}")

    missed = [c for c in re.findall(r'cover "([^"]+)" not hit', log)
              if not any(c.startswith(prefix) for prefix in uncovered)]
    if missed:
        return fail(name, "cover not reached: " + ", ".join(missed))
    covers = len(re.findall(r'cover "[^"]+" hit', log))
    if covers == 0:
        return fail(name, "no cover reported")

    print(f"model {name}: PASS {summary}, {covers} covers reached")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+")
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--set", action="append", default=[], dest="settings",
                        metavar="NAME=VALUE")
    parser.add_argument("--uncovered", action="append", default=[], metavar="PREFIX",
                        help="covers that this configuration cannot reach")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    results = [run(m, args.build, args.settings, args.uncovered, args.timeout, args.threads)
               for m in args.models]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
