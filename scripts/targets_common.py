"""Readers, the timer run and the report shared by the target checks."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
FLOW_SETUP = ROOT / "flow" / "weaver_tldl" / "setup.tcl"
CONSTRAINTS = {"func": ROOT / "constraints" / "func.sdc", "shift": ROOT / "constraints" / "shift.sdc"}
DEFAULT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
CORNERS = ("SS", "TT", "FF")

# LEF classes of cells that carry no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class InputError(Exception):
    """An input that can't be read, or a run that didn't finish: the check fails."""


class Report:
    def __init__(self):
        self.figures = 0
        self.misses = 0

    def figure(self, ok, name, value, target):
        self.figures += 1
        if not ok:
            self.misses += 1
        print(f"{'PASS' if ok else 'MISS'} {name}: {value}; target {target}")

    def note(self, text):
        print(f"     {text}")

    def finish(self):
        if self.figures == 0:
            print("FAIL: no figure was measured")
            return 2
        measured = f"{self.figures} figure{'s' if self.figures > 1 else ''}"
        if self.misses:
            print(f"FAIL: {self.misses} of {measured} outside the target")
            return 1
        print(f"PASS: {measured}, each within its target")
        return 0


def run_check(check, args):
    """Runs check(args, report) and turns an unreadable input into exit status 2."""
    report = Report()
    try:
        check(args, report)
    except InputError as error:
        print(f"FAIL: {error}")
        return 2
    except ValueError as error:
        print(f"FAIL: unreadable number in a report: {error}")
        return 2
    return report.finish()


def require_files(*paths):
    for path in paths:
        if not Path(path).exists():
            raise InputError(f"{path} does not exist")


# LEF

def read_lef_masters(lef_dir):
    """{master: (width, height, class)} of the standard cells and macros in the kit's LEF folder."""
    lef_dir = Path(lef_dir)
    paths = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(lef_dir.glob("fake*.lef"))
    if not paths:
        raise InputError(f"no cell LEF in {lef_dir}")
    sizes = {}
    kinds = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words == ["END", master]:
                master = None
            elif master and words and words[0] == "CLASS" and master not in kinds:
                kinds[master] = " ".join(words[1:])
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
    missing = sorted(master for master in sizes if master not in kinds)
    if missing:
        raise InputError(f"{lef_dir}: {missing[0]} has no CLASS")
    return {master: (width, height, kinds[master]) for master, (width, height) in sizes.items()}


def is_macro(entry):
    return entry[2].startswith("BLOCK")


def is_physical(entry):
    return entry[2].startswith(PHYSICAL_CLASSES)


# DEF and netlist

def unescape(name):
    return name.replace("\\", "")


def read_def_components(path):
    """[(instance, master)] of the COMPONENTS section, checked against its stated count."""
    require_files(path)
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no COMPONENTS section")
    stated = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unreadable component '{statement[:80]}'")
        components.append((unescape(words[1]), words[2]))
    if len(components) != stated:
        raise InputError(f"{path}: COMPONENTS states {stated}, {len(components)} read")
    return components


VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam"}


def read_netlist_instances(path):
    """[(instance, master)] of a flat gate netlist with one module."""
    require_files(path)
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has exactly one")
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in VERILOG_WORDS:
            instances.append((unescape(match.group(2)), match.group(1)))
    if not instances:
        raise InputError(f"{path}: no cell instances found")
    return instances


def classify(instances, masters, source):
    """Splits instances into logic cells, physical-only cells and macros; a master without a LEF fails."""
    unknown = sorted({master for _, master in instances if master not in masters})
    if unknown:
        raise InputError(f"{source}: {len(unknown)} masters without a LEF, such as {unknown[0]}")
    logic, physical, macros = [], [], []
    for name, master in instances:
        entry = masters[master]
        if is_macro(entry):
            macros.append((name, master))
        elif is_physical(entry):
            physical.append((name, master))
        else:
            logic.append((name, master))
    return logic, physical, macros


def area(cells, masters):
    return sum(masters[master][0] * masters[master][1] for _, master in cells)


# Timer runs

def spef_words(values, def_file):
    """--spef FILE (every corner) or CORNER=FILE, repeated; returns the words the Tcl reads."""
    words = []
    for value in values or []:
        corner, _, path = value.partition("=") if "=" in value else ("", "", value)
        if corner and corner not in CORNERS:
            raise InputError(f"--spef {value}: corner {corner} is not one of {' '.join(CORNERS)}")
        require_files(path)
        # A layout run that stops after writing the DEF leaves the last run's
        # parasitics behind, which would time the new layout with old wires
        if Path(path).stat().st_mtime < Path(def_file).stat().st_mtime:
            raise InputError(f"{path} is older than {def_file}")
        words.append(f"{corner or '*'}={Path(path).resolve()}")
    corners = [word.split("=")[0] for word in words]
    if "*" in corners and len(words) > 1:
        raise InputError("--spef: give one file for every corner, or one for each corner, not both")
    if corners and "*" not in corners and sorted(corners) != sorted(CORNERS):
        raise InputError(f"--spef: files for {' '.join(corners)}, but the corners are {' '.join(CORNERS)}")
    return words


def start_timer(script, environment, log_path, threads):
    """Starts openroad on one of the check scripts; its output goes to log_path."""
    env = dict(os.environ)
    # Every corner is timed, whatever corners a layout run was limited to
    env.pop("PNR_CORNERS", None)
    env.update(environment)
    env["PNR_THREADS"] = str(threads)
    env["FLOW_SETUP"] = str(FLOW_SETUP)
    env["SCRIPTS_DIR"] = str(SCRIPTS)
    Path(log_path).parent.mkdir(parents=True, exist_ok=True)
    log = open(log_path, "w")
    try:
        process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / script)],
                                   stdout=log, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    except OSError as error:
        log.close()
        raise InputError(f"openroad did not start: {error}")
    return process, log


def finish_timer(process, log, log_path, timeout):
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise InputError(f"openroad ran past {timeout} s, see {log_path}")
    finally:
        log.close()
    text = Path(log_path).read_text(errors="replace")
    if status != 0:
        tail = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")][-3:]
        raise InputError(f"openroad exited with {status}, see {log_path}: {' | '.join(tail)}")
    return text


def run_timers(jobs, threads, timeout):
    """Runs [(script, environment, log_path)] side by side, sharing the thread budget; returns their logs."""
    share = max(1, threads // len(jobs))
    started = []
    try:
        for script, environment, log_path in jobs:
            started.append((start_timer(script, environment, log_path, share), log_path))
        return [finish_timer(process, log, log_path, timeout) for (process, log), log_path in started]
    finally:
        # A run that failed leaves none behind
        for (process, log), _ in started:
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()


def records(text, tag):
    """Tab-separated records that start with tag, without it."""
    prefix = tag + "\t"
    return [line[len(prefix):].split("\t") if line != tag else []
            for line in text.splitlines() if line.startswith(prefix) or line == tag]


def require_end(text, source):
    if not records(text, "END"):
        raise InputError(f"{source} stops before its END record")


def common_arguments(parser, timing=True):
    parser.add_argument("--lef-dir", default=DEFAULT_LEF_DIR, help="folder of the kit's LEF files")
    if timing:
        parser.add_argument("--spef", action="append", metavar="[CORNER=]FILE",
                            help="parasitics, one file for every corner or one per corner; "
                                 "without it, the placement estimate")
        parser.add_argument("--sdc", action="append", metavar="MODE=FILE",
                            help="constraints of a mode, in place of constraints/MODE.sdc")
        parser.add_argument("--threads", type=int, default=4, help="openroad threads, shared by the modes")
        parser.add_argument("--log-dir", default=str(ROOT / "build" / "targets"), help="folder for the timer logs")
        parser.add_argument("--timeout", type=int, default=3600, help="seconds for each timer run")


def constraint_files(values):
    files = dict(CONSTRAINTS)
    for value in values or []:
        mode, _, path = value.partition("=")
        if mode not in files or not path:
            raise InputError(f"--sdc {value}: give MODE=FILE with MODE one of {' '.join(files)}")
        files[mode] = Path(path).resolve()
    require_files(*files.values())
    return files


def database_name(path):
    name = os.path.relpath(os.path.abspath(path), ROOT)
    return str(path) if name.startswith("..") else name


def exit_with(status):
    sys.stdout.flush()
    sys.exit(status)
