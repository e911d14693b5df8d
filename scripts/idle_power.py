#!/usr/bin/env python3
# Idle standard-cell power against full load

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "bobbio_ec", "base")
FORMATS = ("h264", "hevc", "avs2", "av1")
MACROS = ("fakeram7_256x256", "fakeregfile_128x64")
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
LIBERTY = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
BENCH_FILES = ("tb/ec_tb_pkg.sv", "tb/ec_tb_ring.sv", "tests/power/idle_power_tb.sv")


def fail(message):
    print(f"idle_power: {message}")
    print("IDLE POWER FAIL")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit status {result.returncode}"


def rename_netlist(source, target, names):
    """Give every escaped identifier a plain name. Flat names such as u_av1/x hold the hierarchy
    divider, which read_vcd takes for a level of hierarchy, so the netlist that is simulated and
    the one that is analysed both carry the plain names."""
    text = open(source).read()
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", text))

    def plain(found):
        original = found.group(1)
        if original not in names:
            name = re.sub(r"[^A-Za-z0-9_]", "_", original.replace("/", "__"))
            if not re.match(r"[A-Za-z_]", name):
                name = "n_" + name
            base = name
            suffix = 1
            while name in taken:
                name = f"{base}_{suffix}"
                suffix += 1
            taken.add(name)
            names[original] = name
        return names[original] + found.group(2)

    text = re.sub(r"\\(\S+)(\s)", plain, text)
    with open(target, "w") as handle:
        handle.write(text)


def rename_spef(source, target, names):
    """Carry the plain names into the parasitics, where a name may be escaped and may end in a pin."""
    def plain(token):
        head, colon, pin = token.rpartition(":")
        if not colon:
            head, pin = token, ""
        name = re.sub(r"\\(.)", r"\1", head)
        return names[name] + colon + pin if name in names else token

    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not line.startswith("*SPEF"):
                fields = line.split()
                renamed = [plain(field) for field in fields]
                if renamed != fields:
                    changed += 1
                    line = " ".join(renamed) + "\n"
            writer.write(line)
    return changed


def liberty_files(memory_libs):
    lib_dir = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, date in LIBERTY.items():
            name = f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib"
            path = os.path.join(lib_dir, name)
            if not os.path.exists(path):
                path += ".gz"
            if not os.path.exists(path):
                fail(f"missing {name} in {lib_dir}")
            files.append(path)
    for macro in MACROS:
        path = os.path.join(memory_libs, f"{macro}.lib")
        if not os.path.exists(path):
            fail(f"missing {path}; run make views, or give --memory-libs")
        files.append(path)
    return files


def build_simulator(work, sim_netlist, jobs, log):
    cells = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
    sources = [os.path.join(cells, f"asap7sc7p5t_{group}_RVT_TT_201020.v") for group in KIT_GROUPS]
    sources += [os.path.join(cells, "empty.v"), os.path.join(ROOT, "tests", "power", "seq_cells.sv")]
    sources += [os.path.join(ROOT, "rtl", "macros", f"{macro}.sv") for macro in MACROS]
    sources += [sim_netlist] + [os.path.join(ROOT, name) for name in BENCH_FILES]
    for path in sources:
        if not os.path.exists(path):
            fail(f"missing {path}")

    # Skip the build when the netlist and the bench are unchanged
    digest = hashlib.sha256()
    for path in sources:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(work, "obj", "sources.sha256")
    binary = os.path.join(work, "obj", "Vidle_power_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print("idle_power: simulator up to date")
        return binary

    print(f"idle_power: building the simulator with Verilator, {jobs} jobs (15 to 25 minutes)", flush=True)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(jobs),
               "--build-jobs", str(jobs), "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "idle_power_tb", "-Mdir", os.path.join(work, "obj")]
    error = run(command + sources, log, 7200)
    if error or not os.path.exists(binary):
        fail(f"Verilator build failed ({error}), see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def simulate(binary, work, case, mode, warm, window):
    name = f"{case}_{mode}"
    dump = os.path.join(work, f"{name}.vcd")
    log = os.path.join(work, f"{name}_sim.log")
    command = [binary, f"+case={os.path.join(work, 'cases', case)}", f"+mode={mode}", f"+dump={dump}",
               f"+warm={warm}", f"+window={window}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    error = run(command, log, 3600)
    text = open(log).read()
    if error or "POWER BENCH PASS" not in text or "POWER BENCH FAIL" in text:
        lines = [line for line in text.splitlines() if "ERROR" in line][:5]
        return name, None, f"simulation failed ({error or 'no pass line'}): " + "; ".join(lines)
    if not os.path.exists(dump) or os.path.getsize(dump) == 0:
        return name, None, "no activity dump written"
    return name, dump, None


def analyse(work, name, dump, libraries, netlist, spef, propagated, keep):
    """Power of every instance from the window's activity, summed into groups."""
    script = os.path.join(work, f"{name}_power.tcl")
    report = os.path.join(work, f"{name}_instances.rpt")
    log = os.path.join(work, f"{name}_power.log")
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [f"read_verilog {netlist}", "link_design bobbio_ec"]
    if propagated:
        lines += ["set ::clock_tree_built 1"]
    lines += [f"read_sdc {os.path.join(ROOT, 'constraints', 'func.sdc')}"]
    if spef:
        lines += [f"read_spef {spef}"]
    lines += [f"read_vcd -scope idle_power_tb/dut {dump}",
              "report_activity_annotation",
              "report_power",
              f"report_power -instances [get_cells *] -digits 9 > {report}",
              "exit"]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    error = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, 3600)
    if not keep:
        os.remove(dump)
    text = open(log).read()
    if error:
        return name, None, f"sta failed ({error}), see {log}"
    if re.search(r"^Error", text, re.M):
        return name, None, f"sta reported an error, see {log}"
    missing = len(re.findall(r"^Warning \d+: .*\.spef line \d+, .* not found", text, re.M))
    if missing:
        return name, None, f"{missing} parasitic nets or pins not found in the netlist, see {log}"

    # Every leaf pin must take its activity from the window, since a pin without one gets the
    # tool's default activity
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        return name, None, f"no annotation counts in {log}"
    if int(annotated.group(1)) == 0 or int(unannotated.group(1)) > int(annotated.group(1)) // 1000:
        return name, None, f"{annotated.group(1)} pins annotated and {unannotated.group(1)} not, see {log}"

    groups = {"standard": 0.0, "domain": 0.0, "macros": 0.0}
    masters = {}
    for line in open(netlist):
        found = re.match(r"\s*(\w+)\s+(\w+)\s*\(", line)
        if found:
            masters[found.group(2)] = found.group(1)
    counted = 0
    for line in open(report):
        fields = line.split()
        if len(fields) != 5 or not re.match(r"[\d.eE+-]+$", fields[3]):
            continue
        instance = fields[4]
        total = float(fields[3])
        counted += 1
        if masters.get(instance) in MACROS:
            groups["macros"] += total
        else:
            groups["standard"] += total
            if instance.startswith("u_av1__"):
                groups["domain"] += total
    if counted == 0:
        return name, None, f"no instance rows in {report}"
    summary = {"annotated": int(annotated.group(1)), "unannotated": int(unannotated.group(1)),
               "instances": counted, **groups}
    return name, summary, None


def main():
    parser = argparse.ArgumentParser(description="Measure idle standard-cell power against full load for each format.")
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--odb", default="", help="an unrouted database, analysed with placement parasitics")
    parser.add_argument("--spef", default="", help="parasitics; default 6_final.spef beside the netlist")
    parser.add_argument("--no-spef", action="store_true", help="analyse with pin capacitance only")
    parser.add_argument("--clock", choices=("auto", "ideal", "propagated"), default="auto",
                        help="auto: propagated for a netlist with parasitics, ideal for a database")
    parser.add_argument("--memory-libs", default="", help="the flow's memory views; default WORK/lib of the netlist's run")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "idle_power"))
    parser.add_argument("--limit", type=float, default=15.0, help="idle over full load, percent")
    parser.add_argument("--formats", nargs="+", default=list(FORMATS), choices=FORMATS)
    parser.add_argument("--warm", type=int, default=200)
    parser.add_argument("--window", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep", action="store_true", help="keep the activity dumps")
    arguments = parser.parse_args()
    started = time.time()

    # Check the tools and inputs
    for tool in ("verilator", "sta"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    netlist = os.path.abspath(arguments.odb or arguments.netlist)
    if not os.path.exists(netlist):
        fail(f"missing {netlist}")
    memory_libs = arguments.memory_libs or os.path.join(os.path.dirname(netlist), "..", "..", "..", "..", "lib")
    libraries = liberty_files(os.path.abspath(memory_libs))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Write the netlist and placement parasitics of a database
    if arguments.odb:
        if not shutil.which("openroad"):
            fail("openroad not found")
        odb = netlist
        netlist = os.path.join(work, "from_odb.v")
        spef = os.path.join(work, "from_odb.spef")
        script = os.path.join(work, "from_odb.tcl")
        with open(script, "w") as handle:
            handle.writelines(f"read_liberty {path}\n" for path in libraries)
            handle.write(f"read_db {odb}\n")
            handle.write(f"source {os.path.join(FLOW_HOME, 'platforms', 'asap7', 'setRC.tcl')}\n")
            handle.write(f"estimate_parasitics -placement -spef_file {spef}\n")
            handle.write(f"write_verilog {netlist}\nexit\n")
        print(f"idle_power: writing the netlist and placement parasitics of {odb}", flush=True)
        error = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                    os.path.join(work, "from_odb.log"), 1800)
        if error or not os.path.exists(netlist) or not os.path.exists(spef):
            fail(f"openroad could not write them ({error}), see {os.path.join(work, 'from_odb.log')}")
    else:
        spef = arguments.spef or os.path.join(os.path.dirname(netlist), "6_final.spef")
    if arguments.no_spef:
        spef = ""
    elif not os.path.exists(spef):
        fail(f"missing parasitics {spef}; give --spef, or --no-spef for a netlist without them")
    print(f"idle_power: netlist {netlist}")
    print(f"idle_power: parasitics {spef or 'none'}")

    # Generate the full-load cases
    cases = os.path.join(work, "cases")
    shutil.rmtree(cases, ignore_errors=True)
    error = run([sys.executable, os.path.join(ROOT, "tests", "power", "power_cases.py"), "--out", cases]
                + arguments.formats, os.path.join(work, "cases.log"), 600)
    if error:
        fail(f"case generation failed ({error}), see {os.path.join(work, 'cases.log')}")

    # Give every escaped name a plain one
    names = {}
    analysed = os.path.join(work, "netlist.v")
    rename_netlist(netlist, analysed, names)
    with open(os.path.join(work, "names.tsv"), "w") as handle:
        handle.writelines(f"{new}\t{old}\n" for old, new in sorted(names.items()))
    simulated = os.path.join(work, "sim_netlist.v")
    with open(analysed) as reader, open(simulated, "w") as writer:
        writer.write(re.sub(r"(_ASAP7_75t)_(L|SL)\b", r"\1_R", reader.read()))
    parasitics = ""
    if spef:
        parasitics = os.path.join(work, "design.spef")
        changed = rename_spef(spef, parasitics, names)
        print(f"idle_power: {len(names)} escaped names made plain, {changed} parasitic lines renamed")
    else:
        print(f"idle_power: {len(names)} escaped names made plain")

    # A routed netlist has its clock tree, an unrouted database an ideal clock
    propagated = arguments.clock == "propagated" or (arguments.clock == "auto" and bool(spef) and not arguments.odb)
    print(f"idle_power: {'propagated' if propagated else 'ideal'} clocks")
    binary = build_simulator(work, simulated, arguments.jobs, os.path.join(work, "build.log"))

    # Simulate every case, then analyse each window
    runs = [(case, mode) for case in arguments.formats for mode in ("load", "idle")]
    print(f"idle_power: {len(runs)} simulations, window {arguments.window} cycles after {arguments.warm}", flush=True)
    dumps = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, dump, error in pool.map(lambda job: simulate(binary, work, *job, arguments.warm, arguments.window), runs):
            print(f"idle_power: simulated {name}: {error or 'pass'}", flush=True)
            if error:
                problems.append(f"{name}: {error}")
            else:
                dumps[name] = dump
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(analyse, work, name, dump, libraries, analysed, parasitics, propagated, arguments.keep)
                for name, dump in dumps.items()]
        for job in concurrent.futures.as_completed(jobs):
            name, summary, error = job.result()
            if error:
                problems.append(f"{name}: {error}")
                print(f"idle_power: analysed {name}: {error}", flush=True)
            else:
                results[name] = summary
                print(f"idle_power: analysed {name}: {summary['instances']} instances, "
                      f"{summary['annotated']} pins annotated, {summary['unannotated']} not", flush=True)

    # Compare idle with full load
    print()
    print(f"{'format':8} {'full load':>12} {'idle':>12} {'idle/full':>10}   "
          f"{'PD_AV1 full':>12} {'PD_AV1 idle':>12} {'PD_TOP only':>12}")
    passed = not problems
    for case in arguments.formats:
        load = results.get(f"{case}_load")
        idle = results.get(f"{case}_idle")
        if not load or not idle:
            print(f"{case:8} {'no result':>12}")
            passed = False
            continue
        if load["standard"] <= 0 or load["standard"] <= load["domain"]:
            problems.append(f"{case}: full-load power is {load['standard']} W")
            passed = False
            continue
        ratio = 100.0 * idle["standard"] / load["standard"]
        top_ratio = 100.0 * (idle["standard"] - idle["domain"]) / (load["standard"] - load["domain"])
        verdict = "pass" if ratio <= arguments.limit else "fail"
        passed = passed and ratio <= arguments.limit
        print(f"{case:8} {load['standard'] * 1e3:9.3f} mW {idle['standard'] * 1e3:9.3f} mW {ratio:9.2f}%   "
              f"{load['domain'] * 1e3:9.3f} mW {idle['domain'] * 1e3:9.3f} mW {top_ratio:11.2f}%  {verdict}")
        print(f"FIGURE idle_power_ratio_{case}_pct {ratio:.2f}")

    # The flow's memory views carry no energy tables, so that each memory draws only its estimate
    macros = max((summary["macros"] for summary in results.values()), default=0.0)
    print(f"idle_power: memories excluded, {macros * 1e3:.3f} mW at most from their views; "
          "the estimates are 3.0 mW a CDF store and 1.5 mW a context store")
    print(f"idle_power: limit {arguments.limit}% of full-load standard-cell power, "
          f"{time.time() - started:.0f} s")
    for problem in problems:
        print(f"idle_power: {problem}")
    print("IDLE POWER PASS" if passed else "IDLE POWER FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
