#!/usr/bin/env python3
"""Plants each fault of tests/faults/faults.tsv in a copy of the repository and runs the checks that must catch it."""

import argparse
import ast
import contextlib
import heapq
import itertools
import json
import os
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import Future, ThreadPoolExecutor
from pathlib import Path

import draw

ROOT = draw.ROOT
START = "build/cpu_core/small/results/asap7/cpu_core_small/base"
TINY = "build/tiny"
UNIT_FOLDER = "tests/unit"
MINIMUM_PLANTED = 3

# Time-outs
# About twice the measured time: the whole unit suite in 16 minutes, which a missed fault runs, and each
# judge check on the reduced start in at most 5 minutes with three cores.
UNIT_MINUTES = 30
JUDGE_MINUTES = 10

# Clean references run ahead of faulty copies, because a faulty copy waits for them.
CLEAN_FIRST, FAULTY = 0, 1


# Copies

def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                             capture_output=True, check=True).stdout.decode()
    return sorted(name for name in listing.split("\0") if name and not name.startswith("build/"))


def make_copy(folder, files, links):
    """A copy of the repository's files, whose build folder holds only links to the built inputs a check reads."""
    if folder.exists():
        shutil.rmtree(folder)
    for name in files:
        source = ROOT / name
        if source.is_file():
            target = folder / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    for link in links:
        target = (ROOT / link).resolve()
        if not target.exists():
            raise FileNotFoundError(f"{link} is not built")
        (folder / link).parent.mkdir(parents=True, exist_ok=True)
        (folder / link).symlink_to(target)


# Job slots

class Slots:
    """Hands the free job slots to the waiting run of lowest priority number, and in turn among equals."""

    def __init__(self, count):
        self.free = count
        self.waiting = []
        self.tickets = itertools.count()
        self.changed = threading.Condition()

    @contextlib.contextmanager
    def held(self, priority):
        entry = (priority, next(self.tickets))
        with self.changed:
            heapq.heappush(self.waiting, entry)
            while not (self.free and self.waiting[0] == entry):
                self.changed.wait()
            heapq.heappop(self.waiting)
            self.free -= 1
            self.changed.notify_all()
        try:
            yield
        finally:
            with self.changed:
                self.free += 1
                self.changed.notify_all()


class Runner:
    """Runs the commands of every copy through the job slots, and logs each run with its times."""

    def __init__(self, jobs, out):
        self.slots = Slots(jobs)
        self.out = out
        self.started = time.monotonic()
        self.steps = []
        self.running = {}
        self.lock = threading.Lock()

    def run(self, label, step, command, folder, log, minutes, priority, environment=None):
        """Runs a command in folder. Returns its exit code, or None on a time-out."""
        with self.slots.held(priority):
            begun = time.monotonic()
            with open(log, "w") as stream:
                # Each command leads a process group of its own, so that a time-out reaches the tools it started.
                # Signoff puts each tool in a group of its own too, and ends them when it gets SIGTERM.
                process = subprocess.Popen(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                           env=environment, start_new_session=True)
                with self.lock:
                    self.running[process.pid] = process
                try:
                    code = process.wait(timeout=minutes * 60)
                except subprocess.TimeoutExpired:
                    end(process)
                    stream.write(f"\nrun.py: stopped after {minutes:g} minutes\n")
                    code = None
                with self.lock:
                    self.running.pop(process.pid)
            seconds = time.monotonic() - begun
        with self.lock:
            self.steps.append((label, step, "time-out" if code is None else f"exit {code}",
                               begun - self.started, seconds))
        return code

    def stop(self, number, frame):
        """Ends every running command with its tools, when the fault run itself is stopped."""
        with self.lock:
            for process in self.running.values():
                end(process)
        log_line(f"stopped by signal {number}")
        os._exit(128 + number)

    def seconds(self, label):
        return sum(step[4] for step in self.steps if step[0] == label)

    def write_steps(self):
        lines = ["label\tstep\texit\tstarted_s\tseconds"]
        lines += [f"{label}\t{step}\t{code}\t{begun:.0f}\t{seconds:.0f}"
                  for label, step, code, begun, seconds in sorted(self.steps, key=lambda step: step[3])]
        (self.out / "steps.tsv").write_text("\n".join(lines) + "\n")


def end(process):
    """Asks a command's process group to stop, and kills it if it has not after 20 seconds."""
    with contextlib.suppress(ProcessLookupError):
        os.killpg(process.pid, signal.SIGTERM)
    try:
        process.wait(20)
    except subprocess.TimeoutExpired:
        with contextlib.suppress(ProcessLookupError):
            os.killpg(process.pid, signal.SIGKILL)
        process.wait()


class Memo:
    """Each key's value is made once, by the first thread that asks, and the others wait for it."""

    def __init__(self):
        self.values = {}
        self.lock = threading.Lock()

    def get(self, keys, make):
        """Values of keys. make(missing keys) returns a dict for them."""
        with self.lock:
            mine = [key for key in keys if key not in self.values]
            for key in mine:
                self.values[key] = Future()
        if mine:
            try:
                made = make(mine)
            except Exception as error:
                made = {key: {"error": f"run.py failed: {error!r}"} for key in mine}
            for key in mine:
                self.values[key].set_result(made.get(key, {"error": "run.py made no value"}))
        return {key: self.values[key].result() for key in keys}


def log_line(text):
    print(f"run.py: {text}", flush=True)


# Unit tests

def test_files(copy, files):
    """The test files in pytest's own order, from a collection on a clean copy."""
    make_copy(copy, files, [TINY])
    command = [sys.executable, "-m", "pytest", UNIT_FOLDER, "--collect-only", "-q", "-p", "no:cacheprovider"]
    listing = subprocess.run(command, cwd=copy, capture_output=True, text=True,
                             env=dict(os.environ, PYTHONPATH=str(copy), PYTHONDONTWRITEBYTECODE="1"))
    shutil.rmtree(copy)
    if listing.returncode != 0:
        sys.exit(f"run.py: the unit tests do not collect on the clean tree:\n{listing.stdout[-2000:]}")
    names = [line.split("::")[0] for line in listing.stdout.splitlines() if "::" in line]
    return list(dict.fromkeys(names))


def imported_names(path):
    """Module names that a file imports anywhere in it."""
    names = set()
    for node in ast.walk(ast.parse(path.read_text())):
        if isinstance(node, ast.Import):
            names |= {alias.name for alias in node.names}
        elif isinstance(node, ast.ImportFrom) and node.module:
            names.add(node.module)
            names |= {f"{node.module}.{alias.name}" for alias in node.names}
    return names


def reads_module(path, module, local):
    """Whether the test file imports module, itself or through the helper modules of its folder."""
    seen, pending = set(), [path]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name in imported_names(current):
            if name == module or name.startswith(module + "."):
                return True
            short = name.removeprefix(UNIT_FOLDER.replace("/", ".") + ".")
            if short in local:
                pending.append(local[short])
    return False


def ordered_files(copy, files, faulty_file):
    """Test files that import the faulty module first, then the others, each group in pytest's order."""
    if not faulty_file.endswith(".py"):
        return files
    module = faulty_file[:-3].replace("/", ".").removesuffix(".__init__")
    local = {path.stem: path for path in (copy / UNIT_FOLDER).glob("*.py")}
    readers = [name for name in files if reads_module(copy / name, module, local)]
    return readers + [name for name in files if name not in readers]


def read_junit(report):
    """Outcome of each test by node id, and the files that did not collect."""
    outcomes, uncollected = {}, []
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        file = case.get("file") or ""
        error = case.find("error")
        if error is not None and error.get("message") == "collection failure":
            uncollected.append(file)
            continue
        module = file.removesuffix(".py").replace("/", ".")
        inner = case.get("classname", "").removeprefix(module).strip(".")
        node = "::".join([file, *filter(None, inner.split(".")), case.get("name")])
        if case.find("failure") is not None or error is not None:
            outcomes[node] = "failed"
        elif case.find("skipped") is not None:
            outcomes[node] = "skipped"
        else:
            outcomes[node] = "passed"
    return outcomes, uncollected


class CannotRun(Exception):
    """A check that reached no verdict: a crash, a time-out or an unread report, which is never a catch."""

    def __init__(self, text, timed_out=False):
        super().__init__(text)
        self.timed_out = timed_out


class UnitCheck:
    """The unit tests, stopped at the first failure. A fault is caught when a test fails that passes on a clean copy."""

    links = [TINY]

    def __init__(self, runner, files, tests, options):
        self.runner = runner
        self.files = files
        self.tests = tests
        self.minutes = options.unit_minutes
        self.extra = shlex.split(options.pytest_args)
        self.clean = Memo()
        self.clean_runs = []
        self.counter = itertools.count()

    def pytest(self, label, step, copy, folder, arguments, priority):
        """Runs pytest in copy. Returns the outcome of each test that ran, and the files that did not collect."""
        report = folder / f"{step}.xml"
        environment = dict(os.environ, PYTHONPATH=str(copy), PYTHONDONTWRITEBYTECODE="1")
        command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-o", "junit_family=xunit1",
                   f"--junitxml={report}", *self.extra, *arguments]
        code = self.runner.run(label, step, command, copy, folder / f"{step}.log", self.minutes, priority,
                               environment)
        if code is None:
            raise CannotRun(f"{label}: pytest stopped after {self.minutes:g} minutes (--unit-minutes)", True)
        if code not in (0, 1) or not report.exists():
            raise CannotRun(f"{label}: pytest ended with exit code {code}, see {folder.name}/{step}.log")
        outcomes, uncollected = read_junit(report)
        if code == 1 and not uncollected and "failed" not in outcomes.values():
            raise CannotRun(f"{label}: pytest failed with no failed test, see {folder.name}/{step}.log")
        return outcomes, uncollected

    def reference(self, nodes, out):
        """Clean outcomes of the given tests, each test run once on a fresh clean copy."""

        def make(missing):
            label = f"clean-unit-{next(self.counter)}"
            folder = out / label
            copy = folder / "repo"
            folder.mkdir(parents=True)
            make_copy(copy, self.files, self.links)
            started = time.monotonic()
            try:
                outcomes = self.pytest(label, "pytest", copy, folder, missing, CLEAN_FIRST)[0]
                values = {node: {"outcome": outcomes.get(node, "not run")} for node in missing}
            except CannotRun as error:
                values = {node: {"error": str(error)} for node in missing}
            shutil.rmtree(copy, ignore_errors=True)
            summary = ", ".join(f"{node} {value.get('outcome', 'could not run')}" for node, value in values.items())
            self.clean_runs.append((label, time.monotonic() - started, summary))
            return values

        return self.clean.get(nodes, make)

    def run(self, row, copy, folder, out):
        files = ordered_files(copy, self.tests, row["file"])
        ignored, done, steps = [], [], []
        for round_number in itertools.count(1):
            arguments = ["-x", *[f"--ignore={name}" for name in ignored]]
            arguments += [f"--deselect={node}" for node in done]
            arguments += [name for name in files if name not in ignored]
            try:
                outcomes, uncollected = self.pytest(row["id"], f"pytest-{round_number}", copy, folder, arguments,
                                                    FAULTY)
            except CannotRun as error:
                return missed(steps + [f"{error}, which is no catch"])
            done += list(outcomes)
            if uncollected:
                if set(uncollected) & set(ignored) or "" in uncollected:
                    return missed(steps + ["the tests did not collect"])
                ignored += uncollected
                steps.append(f"{', '.join(uncollected)} did not collect, which is no catch")
                continue
            failed = [node for node, outcome in outcomes.items() if outcome == "failed"]
            if not failed:
                return missed(steps + [f"{len(done)} tests ran and none failed"])
            clean = self.reference(failed, out)
            catchers = [node for node in failed if clean[node].get("outcome") == "passed"]
            if catchers:
                steps.append(f"{len(done)} tests ran, the last fails and passes clean")
                return {"verdict": "caught", "by": ", ".join(catchers), "detail": "; ".join(steps)}
            broken = [clean[node]["error"] for node in failed if "error" in clean[node]]
            if broken:
                return missed(steps + [f"no clean reference: {broken[0]}"])
            steps.append(f"{', '.join(failed)} fails clean too")

    def clean_lines(self):
        return [f"clean\t{label}\t{seconds:.0f} s\t{summary}" for label, seconds, summary in self.clean_runs]


def missed(steps):
    return {"verdict": "missed", "detail": "; ".join(steps)}


# Judge checks

class JudgeCheck:
    """Judge checks on the built reduced start, in their listed order. A fault is caught when a check fails with a
    failed item, where the check passes on a clean copy. An item in error is a check that could not run."""

    links = []

    def __init__(self, runner, files, options):
        self.runner = runner
        self.files = files
        self.cores = options.judge_cores
        self.minutes = options.judge_minutes
        self.together = options.judge_together
        self.start = Path(options.start) if Path(options.start).is_absolute() else ROOT / options.start
        self.clean = Memo()
        self.clean_runs = []

    def signoff(self, label, checks, copy, folder, priority):
        """Runs the checks in one signoff run. Returns the result of each from report.json."""
        step = "judge-" + "+".join(checks)
        command = ["signoff", "run", "signoff/cpu_core_small.toml", "-j", str(self.cores), "--only", ",".join(checks),
                   "--out", str(folder / step), "-D", f"db={self.start}/6_final.odb",
                   "-D", f"gds={self.start}/6_final.gds", "-D", f"synth={self.start}/1_2_yosys.v"]
        code = self.runner.run(label, step, command, copy, folder / f"{step}.log", self.minutes, priority)
        if code is None:
            raise CannotRun(f"{label}: {step} stopped after {self.minutes:g} minutes (--judge-minutes)", True)
        report = folder / step / "report.json"
        if code not in (0, 1) or not report.exists():
            raise CannotRun(f"{label}: signoff ended with exit code {code}, see {folder.name}/{step}.log")
        results = json.loads(report.read_text())["checks"]
        missing = [check for check in checks if check not in results]
        if missing:
            raise CannotRun(f"{label}: signoff reported no {', '.join(missing)}")
        return results

    def reference(self, checks, out):
        """Clean status of each check, from one run of them on a fresh clean copy."""
        key = ",".join(checks)

        def make(missing):
            label = "clean-judge-" + "+".join(checks)
            folder = out / label
            copy = folder / "repo"
            folder.mkdir(parents=True)
            make_copy(copy, self.files, self.links)
            started = time.monotonic()
            try:
                results = self.signoff(label, checks, copy, folder, CLEAN_FIRST)
                value = {check: {"status": results[check]["status"]} for check in checks}
            except CannotRun as error:
                value = {check: {"error": str(error)} for check in checks}
            shutil.rmtree(copy, ignore_errors=True)
            summary = ", ".join(f"{check} {value[check].get('status', 'could not run')}" for check in checks)
            self.clean_runs.append((label, time.monotonic() - started, summary))
            return {key: value}

        return self.clean.get([key], make)[key]

    def run(self, row, copy, folder, out):
        if not (self.start / "6_final.odb").is_file():
            return missed([f"{self.start} holds no built start"])
        listed = row["check"].split(":", 1)[1].split(",")
        batches = [listed] if self.together else [[check] for check in listed]
        ahead = None
        if self.together:
            # The clean copy runs beside the faulty one, because it costs as much.
            ahead = threading.Thread(target=self.reference, args=(listed, out))
            ahead.start()
        try:
            return self.judge(row, batches, copy, folder, out)
        finally:
            if ahead:
                ahead.join()

    def judge(self, row, batches, copy, folder, out):
        steps = []
        for batch in batches:
            try:
                results = self.signoff(row["id"], batch, copy, folder, FAULTY)
            except CannotRun as error:
                steps.append(f"{error}, which is no catch")
                if error.timed_out:
                    break
                continue
            for check in batch:
                result = results[check]
                failed = [item["name"] for item in result["items"]
                          if item["status"] == "fail" and "pending" not in item]
                errors = [item["name"] for item in result["items"] if item["status"] == "error"]
                if errors:
                    steps.append(f"{check} has items in error ({', '.join(errors)}), which is no catch")
                if not failed:
                    steps.append(f"{check} {result['status']}")
                    continue
                clean = self.reference(batch, out)[check]
                if clean.get("status") == "pass":
                    steps.append(f"{check} fails and passes clean")
                    return {"verdict": "caught", "by": ", ".join(f"{check}:{name}" for name in failed),
                            "detail": "; ".join(steps)}
                steps.append(f"{check} fails, and clean {clean.get('status') or clean['error']}")
        return missed(steps)

    def clean_lines(self):
        return [f"clean\t{label}\t{seconds:.0f} s\t{summary}" for label, seconds, summary in self.clean_runs]


# Runs

def run_row(row, check, runner, out, files):
    folder = out / row["id"]
    copy = folder / "repo"
    folder.mkdir(parents=True)
    try:
        make_copy(copy, files, check.links)
    except FileNotFoundError as error:
        return missed([str(error)])
    problem = draw.plant(row, copy)
    if problem:
        return {"verdict": "not planted", "detail": problem}
    try:
        result = check.run(row, copy, folder, out)
    except Exception as error:
        result = missed([f"run.py failed: {error!r}"])
    shutil.rmtree(copy, ignore_errors=True)
    result["seconds"] = runner.seconds(row["id"])
    result["done"] = time.monotonic() - runner.started
    log_line(f"{row['id']} {result['verdict']} after {result['seconds']:.0f} s of checks: "
             + (f"by {result['by']}" if "by" in result else result["detail"]))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/ci/faults", help="work folder, emptied first")
    parser.add_argument("--jobs", type=int, default=4, help="checks run side by side")
    parser.add_argument("--judge-cores", type=int, default=3, help="cores for each judge run")
    parser.add_argument("--rows", help="fault ids to run, with commas between them (default: every active row)")
    parser.add_argument("--table", default=str(draw.TABLE), help="fault table (default: tests/faults/faults.tsv)")
    parser.add_argument("--start", default=START, help=f"built reduced start for the judge (default: {START})")
    parser.add_argument("--unit-minutes", type=float, default=UNIT_MINUTES,
                        help=f"time-out of each pytest run (default: {UNIT_MINUTES})")
    parser.add_argument("--judge-minutes", type=float, default=JUDGE_MINUTES,
                        help=f"time-out of each judge check (default: {JUDGE_MINUTES})")
    parser.add_argument("--judge-together", action="store_true",
                        help="run a row's judge checks in one signoff run, beside a clean run of them")
    parser.add_argument("--pytest-args", default="", help="more arguments for every pytest run, as one string")
    arguments = parser.parse_args()

    out = (ROOT / arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = [row for row in draw.read_table(Path(arguments.table)) if row["status"] == "active"]
    if arguments.rows:
        wanted = arguments.rows.split(",")
        rows = [row for row in rows if row["id"] in wanted]
    if not rows:
        sys.exit("run.py: no active fault to run")
    files = tracked_files()
    runner = Runner(arguments.jobs, out)
    signal.signal(signal.SIGTERM, runner.stop)
    signal.signal(signal.SIGINT, runner.stop)

    kind_of = {}
    for row in rows:
        kind_of[row["id"]] = "unit" if row["check"] == "unit" else "judge" if row["check"].startswith("judge:") else None
        if kind_of[row["id"]] is None:
            sys.exit(f"run.py: {row['id']} has the unknown check {row['check']}")
    checks = {}
    if "unit" in kind_of.values():
        checks["unit"] = UnitCheck(runner, files, test_files(out / "collect", files), arguments)
    if "judge" in kind_of.values():
        checks["judge"] = JudgeCheck(runner, files, arguments)

    # The judge rows take longest, so they start first.
    rows.sort(key=lambda row: kind_of[row["id"]] != "judge")
    with ThreadPoolExecutor(len(rows)) as pool:
        futures = {row["id"]: pool.submit(run_row, row, checks[kind_of[row["id"]]], runner, out, files) for row in rows}
    results = {label: future.result() for label, future in futures.items()}
    wall = time.monotonic() - runner.started

    lines = ["id\tverdict\tseconds\tdone_at\twhere\tcheck\tcaught_by\tdetail"]
    caught_count = planted = constraint_caught = 0
    for row in sorted(rows, key=lambda row: row["id"]):
        result = results[row["id"]]
        planted += result["verdict"] != "not planted"
        if result["verdict"] == "caught":
            caught_count += 1
            constraint_caught += kind_of[row["id"]] == "judge"
        where = f"{row['file']}:{row['line']} {row['operator']}"
        lines.append(f"{row['id']}\t{result['verdict']}\t{result.get('seconds', 0):.0f} s\t"
                     f"{result.get('done', 0):.0f} s\t{where}\t{row['check']}\t"
                     f"{result.get('by', '-')}\t{result['detail']}")
    for check in checks.values():
        lines += check.clean_lines()
    lines.append(f"wall\t{wall:.0f} s")

    (out / "results.tsv").write_text("\n".join(lines) + "\n")
    runner.write_steps()
    print("\n".join(lines))
    problems = []
    if caught_count < planted:
        problems.append(f"{planted - caught_count} of {planted} planted faults missed")
    if planted < MINIMUM_PLANTED and not arguments.rows:
        problems.append(f"only {planted} faults planted, at least {MINIMUM_PLANTED} are needed")
    if not constraint_caught and not arguments.rows:
        problems.append("no fault in the constraints was caught")
    if problems:
        log_line("; ".join(problems))
        return 1
    log_line(f"{caught_count} of {planted} planted faults caught in {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
