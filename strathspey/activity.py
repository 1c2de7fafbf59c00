"""Pin duties of a power sign-off workload, read from SAIF or from OpenSTA set_power_activity lines."""

from __future__ import annotations

import functools
import gzip
import hashlib
import math
import os
import re
from dataclasses import dataclass

from .errors import InputError
from .liberty import function_variables, probability


@dataclass(frozen=True)
class Entry:
    """One name of the file with its duty (None where a SAIF net spent no time at 0 or 1).

    kind is "pin" (that pin alone), "port" (the port and every pin on its net) or "net" (a SAIF entry that
    names a net, every pin of which gets the duty, or inside an instance's scope one of its pins).
    """
    line: int
    kind: str
    name: str
    duty: float | None


@dataclass(frozen=True)
class Activity:
    path: str
    sha256: str
    format: str
    entries: tuple


def plain(name):
    """A name without escapes and with '.' between levels, so that every writer's spelling agrees."""
    return name.replace("\\", "").replace("/", ".")


def read_activity(path):
    """Read and check an activity file. Anything that cannot be read stops with the file and line."""
    path = os.fspath(path)
    try:
        status = os.stat(path)
    except OSError as error:
        raise InputError(f"{path}:0: cannot read: {error.strerror}") from None
    return _read(path, status.st_size, status.st_mtime_ns)


@functools.lru_cache(maxsize=4)
def _read(path, size, modified):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise InputError(f"{path}:0: cannot read: {error.strerror}") from None
    digest = hashlib.sha256(data).hexdigest()
    if path.endswith(".gz"):
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            raise InputError(f"{path}:0: cannot read: {error}") from None
    try:
        text = data.decode("utf-8")
    except UnicodeDecodeError as error:
        line = data[:error.start].count(b"\n") + 1
        raise InputError(f"{path}:{line}: not text (byte {data[error.start]:#04x})") from None

    if _first_word(text).startswith(("(", "//", "/*")):
        return Activity(path, digest, "saif", tuple(_Saif(text, path).read()))
    return Activity(path, digest, "tcl", tuple(_read_tcl(text, path)))


def _first_word(text):
    for line in text.splitlines():
        if line.strip():
            return line.strip()
    return ""


def _number(text, path, line, what="duty"):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: {what} {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: {what} {text} is not a finite number")
    return value


# SAIF

_SAIF_TOKEN = re.compile(r'(?P<skip>\s+|//[^\n]*|/\*.*?\*/)|(?P<open>\()|(?P<close>\))'
                         r'|(?P<string>"(?:\\.|[^"\\])*")|(?P<word>(?:\\.|[^\s()"\\])+)|(?P<bad>.)', re.S)
_SAIF_HEADER = ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER",
                "TIMESCALE", "DURATION")
_SAIF_TIMES = ("T0", "T1", "TX", "TZ", "TC", "IG")


class _Saif:
    """SAIF read as a stream of tokens, so that a large file never stands in memory as a tree."""

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = _SAIF_TOKEN.finditer(text)
        self.held = None
        self.divider = "/"
        self.entries = []
        self.counted = (0, 1)

    def line(self, position):
        # Positions mostly grow, so lines are counted on from the last one asked for.
        if position < self.counted[0]:
            self.counted = (0, 1)
        start, line = self.counted
        line += self.text.count("\n", start, position)
        self.counted = (position, line)
        return line

    def error(self, position, message):
        return InputError(f"{self.path}:{self.line(position)}: {message}")

    def next(self):
        if self.held is not None:
            token, self.held = self.held, None
            return token
        for match in self.tokens:
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                raise self.error(match.start(), f"unexpected {match.group()!r}")
            return kind, match.group(), match.start()
        return "end", "", len(self.text)

    def expect(self, kind, what):
        token = self.next()
        if token[0] != kind:
            raise self.unexpected(token, what)
        return token

    def unexpected(self, token, what):
        found = "the end of the file" if token[0] == "end" else repr(token[1])
        return self.error(token[2], f"expected {what}, found {found}")

    def name(self, word):
        if self.divider not in ("/", "."):
            word = re.sub(r"(?<!\\)" + re.escape(self.divider), "/", word)
        return plain(word)

    def read(self):
        self.expect("open", "'(SAIFILE'")
        _, word, position = self.expect("word", "SAIFILE")
        if word != "SAIFILE":
            raise self.error(position, f"expected SAIFILE, found {word!r}")
        while True:
            token = self.next()
            if token[0] == "close":
                break
            if token[0] != "open":
                raise self.unexpected(token, "a record of SAIFILE or its ')'")
            _, key, position = self.expect("word", "a record name")
            if key in _SAIF_HEADER:
                self.header(key, position)
            elif key == "INSTANCE":
                self.instance(None)
            else:
                raise self.error(position, f"{key} is not read here (only the header and INSTANCE)")
        kind, word, position = self.next()
        if kind != "end":
            raise self.error(position, f"{word!r} after the end of SAIFILE")
        if not self.entries:
            raise self.error(len(self.text), "the file holds no NET or PORT entry")
        return self.entries

    def header(self, key, position):
        values = []
        while True:
            token = self.next()
            if token[0] == "close":
                break
            if token[0] not in ("word", "string"):
                raise self.unexpected(token, f"a value of {key} or its ')'")
            values.append(token[1])
        if key == "DURATION":
            if len(values) != 1 or _number(values[0], self.path, self.line(position), "DURATION") < 0:
                raise self.error(position, "DURATION needs one number at or above zero")
        elif key == "DIVIDER":
            if len(values) != 1 or len(values[0]) != 1:
                raise self.error(position, "DIVIDER needs one character")
            self.divider = values[0]

    def instance(self, scope):
        # The outermost INSTANCE is the block's top, so its name is left out of every path.
        token = self.next()
        if token[0] == "string":
            token = self.next()
        if token[0] != "word":
            raise self.unexpected(token, "the name of the INSTANCE")
        word = token[1]
        inner = "" if scope is None else (f"{scope}.{self.name(word)}" if scope else self.name(word))
        while True:
            token = self.next()
            if token[0] == "close":
                return
            if token[0] != "open":
                raise self.unexpected(token, f"NET, PORT or INSTANCE of {word}, or its ')'")
            _, key, position = self.expect("word", "NET, PORT or INSTANCE")
            if key in ("NET", "PORT"):
                self.nets(inner, "port" if key == "PORT" and not inner else "net")
            elif key == "INSTANCE":
                self.instance(inner)
            else:
                raise self.error(position, f"{key} is not read (only NET, PORT and INSTANCE)")

    def nets(self, scope, target):
        while True:
            token = self.next()
            if token[0] == "close":
                return
            if token[0] != "open":
                raise self.unexpected(token, "a net entry or ')'")
            _, name, position = self.expect("word", "a net name")
            times = {}
            while True:
                token = self.next()
                if token[0] == "close":
                    break
                if token[0] != "open":
                    raise self.unexpected(token, f"a duration of {name} or its ')'")
                _, key, at = self.expect("word", "T0, T1, TX, TZ, TC or IG")
                if key not in _SAIF_TIMES:
                    raise self.error(at, f"{key} of {name} is not read (only T0, T1, TX, TZ, TC and IG)")
                _, value, at = self.expect("word", f"the value of {key}")
                number = _number(value, self.path, self.line(at), key)
                if number < 0:
                    raise self.error(at, f"{key} of {name} is {value}, below zero")
                times[key] = number
                self.expect("close", f"')' after {key}")
            high, low = times.get("T1", 0.0), times.get("T0", 0.0)
            duty = high / (high + low) if high + low > 0 else None
            full = f"{scope}.{self.name(name)}" if scope else self.name(name)
            self.entries.append(Entry(self.line(position), target, full, duty))


# OpenSTA Tcl

_TCL_OPTIONS = {"-pins": "pin", "-input_ports": "port"}
_GETTERS = {"pin": "get_pins", "port": "get_ports"}


def _read_tcl(text, path):
    entries = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = _tcl_words(stripped, path, number)
        if not words or words[0] != ("word", "set_power_activity"):
            first = words[0][1] if words else stripped
            raise InputError(f"{path}:{number}: {first} is not read (only set_power_activity)")

        names, duty, position = [], None, 1
        while position < len(words):
            kind, option = words[position]
            if kind != "word" or position + 1 == len(words):
                raise InputError(f"{path}:{number}: {option!r} needs a value")
            value = words[position + 1]
            if option in _TCL_OPTIONS:
                target = _TCL_OPTIONS[option]
                names += [(target, name) for name in _tcl_names(value, _GETTERS[target], path, number)]
            elif option == "-duty":
                duty = _number(value[1], path, number)
                if not 0.0 <= duty <= 1.0:
                    raise InputError(f"{path}:{number}: duty {value[1]} lies outside 0 to 1")
            elif option == "-activity":
                if _number(value[1], path, number, "activity") < 0:
                    raise InputError(f"{path}:{number}: activity {value[1]} is below zero")
            else:
                raise InputError(f"{path}:{number}: {option} is not read (only -pins, -input_ports, -activity "
                                 "and -duty)")
            position += 2
        if duty is None:
            raise InputError(f"{path}:{number}: set_power_activity without -duty")
        if not names:
            raise InputError(f"{path}:{number}: set_power_activity without -pins or -input_ports")
        entries += [Entry(number, kind, plain(name), duty) for kind, name in names]
    if not entries:
        raise InputError(f"{path}:{len(text.splitlines())}: the file holds no set_power_activity command")
    return entries


def _tcl_words(text, path, number):
    """The words of one Tcl command as (kind, text), kind being word, braced or command. Nothing is
    substituted, and a variable, a command inside a word or a second command is refused."""
    words, position = [], 0
    while position < len(text):
        character = text[position]
        if character in " \t":
            position += 1
            continue
        if character == ";":
            if text[position + 1:].strip().startswith("#"):
                break
            raise InputError(f"{path}:{number}: one command to a line")
        if character in "{[":
            end = _closing(text, position, path, number)
            words.append(("braced" if character == "{" else "command", text[position + 1:end]))
            position = end + 1
        elif character == '"':
            end = position + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise InputError(f"{path}:{number}: a quote is not closed")
            words.append(("braced", text[position + 1:end]))
            position = end + 1
        else:
            end = position
            while end < len(text) and text[end] not in " \t;":
                if text[end] == "\\":
                    end += 1
                elif text[end] in "[$":
                    raise InputError(f"{path}:{number}: {text[end]!r} inside a word is not read; brace the name")
                end += 1
            word = text[position:end]
            if word.endswith("\\") and not word.endswith("\\\\"):
                raise InputError(f"{path}:{number}: a command goes on one line")
            words.append(("word", word))
            position = end
        if position < len(text) and text[position] not in " \t;":
            raise InputError(f"{path}:{number}: {text[position]!r} right after a word")
    return words


def _closing(text, start, path, number):
    pairs = {"{": "}", "[": "]"}
    opening, depth, position = text[start], 0, start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == opening:
            depth += 1
        elif character == pairs[opening]:
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise InputError(f"{path}:{number}: {opening!r} is not closed")


def _tcl_names(value, getter, path, number):
    kind, text = value
    if kind == "command":
        words = _tcl_words(text, path, number)
        if not words or words[0] != ("word", getter) or len(words) < 2:
            raise InputError(f"{path}:{number}: [{text}] is not read (only [{getter} NAMES])")
        if any(kind == "word" and word.startswith("-") for kind, word in words[1:]):
            raise InputError(f"{path}:{number}: options of {getter} are not read")
        names = [name for word in words[1:] for name in _tcl_names(word, getter, path, number)]
    elif kind == "braced":
        names = [name[1:-1] if name.startswith("{") and name.endswith("}") else name for name in text.split()]
    else:
        names = [text]
    for name in names:
        if re.search(r"(?<!\\)[*?]", name):
            raise InputError(f"{path}:{number}: {name} is a pattern; only whole names are read")
    if not names:
        raise InputError(f"{path}:{number}: an empty list of names")
    return names


# Duties on the design

@dataclass
class Resolved:
    """The file's duties on the design's pins, and how many of its names the design holds."""
    duties: dict
    named: int
    found: int


def resolve(activity, netlist):
    """Duty of every pin that the file gives, by pin path.

    A pin's own entry wins over one that names its net or port, and within each the later line wins.
    """
    pins, nets, ports, on_net = {}, {}, {}, {}
    for index, path in enumerate(netlist.paths):
        instance = netlist.pin_instance[index]
        if instance is None:
            key = plain(path)
            ports[key] = path
        else:
            key = f"{plain(instance)}.{plain(netlist.pin_name[index])}"
        pins.setdefault(key, []).append(path)
        net = netlist.pin_net.get(path)
        if net is not None:
            on_net.setdefault(net, []).append(path)
    for net in on_net:
        nets.setdefault(plain(net), []).append(net)

    own, shared = {}, {}
    named, found = set(), set()
    for entry in activity.entries:
        named.add((entry.kind == "port", entry.name))
        if entry.kind == "pin":
            targets, wide = pins.get(entry.name, []), []
        elif entry.kind == "port":
            port = ports.get(entry.name)
            targets = [port] if port else []
            wide = [netlist.pin_net.get(port)] if port and netlist.pin_net.get(port) else []
        elif entry.name in nets:
            targets, wide = [], nets[entry.name]
        else:
            targets, wide = pins.get(entry.name, []), []
        if not targets and not wide:
            continue
        found.add((entry.kind == "port", entry.name))
        if entry.duty is None:
            continue
        for path in targets:
            own[path] = entry.duty
        for net in wide:
            for path in on_net[net]:
                shared[path] = entry.duty
    return Resolved({**shared, **own}, len(named), len(found))


def pin_duties(netlist, library, given=None):
    """Share of time high of every pin whose duty is known.

    The file's duties come first. A pin on a clock net that the file leaves out is high half the time, as
    the clocks of these blocks are symmetric. An output whose inputs all have known duties follows from its
    function, which covers the inverters that clock tree synthesis leaves without a net as balancing loads.
    """
    duty = {path: 0.5 for path, net in netlist.pin_net.items() if net in netlist.clock_nets}
    if given:
        duty.update(given)
    for name, pins in netlist.instance_pins.items():
        if not any(path in duty for path in pins.values()):
            continue
        cell = library.get(netlist.master[name])
        if cell is None or cell.is_sequential:
            continue
        for output in cell.outputs():
            function = cell.function_of(output)
            if not function or output not in pins or pins[output] in duty:
                continue
            inputs = {pin: duty.get(pins.get(pin)) for pin in function_variables(function)}
            if inputs and None not in inputs.values():
                duty[pins[output]] = probability(function, inputs)
    return duty


def figures(activity, resolved, netlist, library, duty):
    """What summary.json and check report of the file: its digest, the names it gives, how many the design
    holds, the state pins that have a duty from the file and the instances weighted by their states."""
    state_pins = weighted = 0
    for name in sorted(netlist.instance_pins):
        cell = library.get(netlist.master[name])
        if cell is None or not cell.leakage_states:
            continue
        paths = [netlist.instance_pins[name].get(pin) for pin in sorted(cell.state_pins)]
        state_pins += sum(path in resolved.duties for path in paths)
        weighted += all(path in duty for path in paths)
    return {"file": activity.path, "format": activity.format, "sha256": activity.sha256,
            "names": resolved.named, "names_found": resolved.found, "state_pins_from_file": state_pins,
            "instances_weighted": weighted}


def describe(result):
    return (f"activity {result['file']} ({result['format']}, SHA-256 {result['sha256'][:12]}): "
            f"{result['names']} names, {result['names_found']} found in the design, "
            f"{result['state_pins_from_file']} state pins with a duty from the file, "
            f"{result['instances_weighted']} instances weighted by their states")
