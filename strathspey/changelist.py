"""Replayable Tcl change list of a pass."""

from __future__ import annotations

import hashlib
import re
from dataclasses import dataclass, field
from pathlib import Path
from typing import Iterable, Sequence

from .errors import InputError

HEADER = "# strathspey change list, written by strathspey recover"
SOURCE = "source $::env(STRATHSPEY_TCL)/eco.tcl"
HASHED_INPUTS = ("database", "netlist", "config", "activity")

_BARE_WORD = re.compile(r"[A-Za-z0-9_.:/+\-]+")
_SHA256 = re.compile(r"[0-9a-f]{64}")


def sha256_file(path: str | Path) -> str:
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


@dataclass(frozen=True)
class Edit:
    """One line of the edit file: swap, remove or restore."""

    kind: str
    instance: str
    master: str | None = None
    x_dbu: int | None = None
    y_dbu: int | None = None
    orient: str | None = None
    input_net: str | None = None
    output_net: str | None = None
    loads: tuple[str, ...] = ()

    def __post_init__(self):
        object.__setattr__(self, "loads", tuple(self.loads))
        if self.kind == "swap":
            if not self.master:
                raise ValueError(f"swap of {self.instance} names no master")
        elif self.kind == "restore":
            missing = [name for name in ("master", "x_dbu", "y_dbu", "orient", "input_net", "output_net")
                       if getattr(self, name) is None]
            if missing:
                raise ValueError(f"restore of {self.instance} lacks {', '.join(missing)}")
        elif self.kind != "remove":
            raise ValueError(f"unknown edit kind {self.kind!r}")

    def fields(self) -> list[str]:
        if self.kind == "swap":
            return ["swap", self.instance, self.master]
        if self.kind == "remove":
            return ["remove", self.instance]
        return ["restore", self.instance, self.master, str(self.x_dbu), str(self.y_dbu), self.orient,
                self.input_net, self.output_net, *self.loads]

    def line(self) -> str:
        return " ".join(self.fields())

    @classmethod
    def from_fields(cls, fields: Sequence[str]) -> Edit:
        fields = [str(item) for item in fields]
        if not fields:
            raise ValueError("empty edit")
        kind = fields[0]
        if kind == "swap" and len(fields) == 3:
            return cls("swap", fields[1], fields[2])
        if kind == "remove" and len(fields) == 2:
            return cls("remove", fields[1])
        if kind == "restore" and len(fields) >= 8:
            try:
                x, y = int(fields[3]), int(fields[4])
            except ValueError:
                raise ValueError(f"restore of {fields[1]} has a location that is not an integer") from None
            return cls("restore", fields[1], fields[2], x, y, fields[5], fields[6], fields[7], tuple(fields[8:]))
        raise ValueError(f"malformed edit: {' '.join(fields)}")

    @classmethod
    def from_line(cls, line: str) -> Edit:
        return cls.from_fields(line.split())

    @classmethod
    def coerce(cls, edit) -> Edit:
        if isinstance(edit, Edit):
            return edit
        if isinstance(edit, str):
            return cls.from_line(edit)
        return cls.from_fields(list(edit))

    def tcl(self) -> str:
        if self.kind == "swap":
            words = ["eco_swap_master", self.instance, self.master]
        elif self.kind == "remove":
            words = ["eco_remove_buffer", self.instance]
        else:
            words = ["eco_restore", self.instance, self.master, str(self.x_dbu), str(self.y_dbu), self.orient,
                     self.input_net, self.output_net, *self.loads]
        return " ".join([words[0], *map(tcl_word, words[1:])])


def read_edit_file(path: str | Path) -> list[Edit]:
    edits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        try:
            edits.append(Edit.from_line(line))
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}") from None
    return edits


def write_edit_file(path: str | Path, edits: Iterable) -> None:
    Path(path).write_text("".join(Edit.coerce(edit).line() + "\n" for edit in edits))


def sort_edits(edits: Iterable) -> list[Edit]:
    # Stable on the instance name alone, so two edits of one instance keep the order they were made in.
    return sorted((Edit.coerce(edit) for edit in edits), key=lambda edit: edit.instance)


def tcl_word(text: str) -> str:
    """Quote a name for a Tcl command line so that it reaches the proc unchanged."""
    if _BARE_WORD.fullmatch(text):
        return text
    depth = 0
    balanced = True
    for character in text:
        depth += character == "{"
        depth -= character == "}"
        if depth < 0:
            balanced = False
            break
    if balanced and depth == 0 and "\\" not in text and "\n" not in text:
        return "{" + text + "}"
    return "".join("\\" + character if not character.isalnum() and character not in "_./:-+" else character
                   for character in text)


def split_tcl_words(line: str) -> list[str]:
    """Words of one Tcl command: bare, braced or quoted, with backslash escapes; no substitution."""
    words: list[str] = []
    position, length = 0, len(line)
    while True:
        while position < length and line[position] in " \t":
            position += 1
        if position >= length:
            return words
        character = line[position]
        if character == "{":
            depth, start = 1, position + 1
            position += 1
            while position < length and depth:
                if line[position] == "\\":
                    position += 2
                    continue
                depth += line[position] == "{"
                depth -= line[position] == "}"
                position += 1
            if depth:
                raise ValueError("unbalanced braces")
            words.append(line[start:position - 1])
            if position < length and line[position] not in " \t":
                raise ValueError("extra characters after close-brace")
            continue
        quoted = character == '"'
        position += quoted
        word = []
        while position < length:
            character = line[position]
            if character == "\\" and position + 1 < length:
                word.append(line[position + 1])
                position += 2
                continue
            if quoted and character == '"':
                position += 1
                break
            if not quoted and character in " \t":
                break
            if character in "$[" or (character == '"' and not quoted):
                raise ValueError(f"substitution character {character!r} outside braces")
            word.append(character)
            position += 1
        else:
            if quoted:
                raise ValueError("missing close-quote")
        words.append("".join(word))


@dataclass
class Section:
    kind: str                       # round, route, reverts, final
    edits: list[Edit] = field(default_factory=list)
    route: int = 0


class ChangeList:
    """The pass as it ran: edit rounds, routing steps, reverts and the final flavor round."""

    def __init__(self, hashes: dict[str, str], threads: int):
        unknown = sorted(set(hashes) - set(HASHED_INPUTS))
        if unknown:
            raise ValueError(f"unknown hashed input {unknown[0]}")
        for name, value in hashes.items():
            if not _SHA256.fullmatch(value):
                raise ValueError(f"{name} hash is not a lower-case SHA-256: {value!r}")
        if not isinstance(threads, int) or isinstance(threads, bool) or threads < 1:
            raise ValueError(f"thread count must be a positive integer, not {threads!r}")
        self.hashes = {name: hashes[name] for name in HASHED_INPUTS if name in hashes}
        self.threads = threads
        self.sections: list[Section] = []
        self.ended = False

    @classmethod
    def for_inputs(cls, database, netlist, config, threads: int, activity=None) -> ChangeList:
        hashes = {"database": sha256_file(database), "netlist": sha256_file(netlist), "config": sha256_file(config)}
        if activity:
            hashes["activity"] = sha256_file(activity)
        return cls(hashes, threads)

    def __eq__(self, other):
        return isinstance(other, ChangeList) and self.text() == other.text()

    @property
    def routes(self) -> int:
        return sum(section.kind == "route" for section in self.sections)

    def _open(self):
        if self.ended:
            raise ValueError("the change list is closed by its final flavor round")

    def _add(self, kind: str, edits: Iterable) -> None:
        self._open()
        ordered = sort_edits(edits)
        if ordered:
            self.sections.append(Section(kind, ordered))

    def add_round(self, edits: Iterable) -> None:
        self._add("round", edits)

    def add_reverts(self, edits: Iterable) -> None:
        if not self.routes:
            raise ValueError("reverts come after a routing step")
        self._add("reverts", edits)

    def add_route(self, number: int) -> None:
        self._open()
        if number != self.routes + 1:
            raise ValueError(f"routing step {number} follows step {self.routes}")
        self.sections.append(Section("route", route=number))

    def add_final(self, edits: Iterable) -> None:
        ordered = sort_edits(edits)
        if any(edit.kind != "swap" for edit in ordered):
            raise ValueError("the final flavor round holds swaps only")
        self._add("final", ordered)
        self.ended = True

    def segments(self) -> list[tuple[list[Edit], int | None]]:
        """Edits in the order they are applied, cut at each routing step (None for the last, unrouted part)."""
        parts, edits = [], []
        for section in self.sections:
            if section.kind == "route":
                parts.append((edits, section.route))
                edits = []
            else:
                edits = edits + section.edits
        parts.append((edits, None))
        return parts

    def edits(self) -> list[Edit]:
        return [edit for section in self.sections for edit in section.edits]

    def text(self) -> str:
        options = [f"-{name} {value}" for name, value in self.hashes.items()]
        lines = [HEADER, SOURCE, " ".join(["eco_begin", *options, f"-threads {self.threads}"])]
        routes = 0
        for section in self.sections:
            if section.kind == "route":
                routes = section.route
                lines.append(f"eco_route {routes}")
                continue
            if section.kind == "round":
                lines.append(f"# round {routes + 1}")
            elif section.kind == "reverts":
                lines.append(f"# reverts after round {routes}")
            else:
                lines.append("# final flavor round")
            lines.extend(edit.tcl() for edit in section.edits)
        lines.append("eco_end")
        return "\n".join(lines) + "\n"

    def write(self, path: str | Path) -> None:
        with open(path, "w", encoding="utf-8", newline="\n") as stream:
            stream.write(self.text())

    @classmethod
    def parse(cls, path: str | Path) -> ChangeList:
        with open(path, encoding="utf-8", newline="") as stream:
            text = stream.read()
        lines = text.split("\n")
        if lines and lines[-1] == "":
            lines.pop()

        def fail(number, why):
            where = f"{path}:{number}" if number else str(path)
            raise InputError(f"{where}: {why}")

        if len(lines) < 4 or lines[0] != HEADER or lines[1] != SOURCE:
            fail(1, "not a strathspey change list")
        try:
            begin = split_tcl_words(lines[2])
        except ValueError as error:
            fail(3, str(error))
        if not begin or begin[0] != "eco_begin" or len(begin) % 2 == 0:
            fail(3, "expected eco_begin with options")
        options = dict(zip(begin[1::2], begin[2::2]))
        if "-threads" not in options:
            fail(3, "eco_begin names no thread count")
        try:
            threads = int(options.pop("-threads"))
            changes = cls({name.lstrip("-"): value for name, value in options.items()}, threads)
        except ValueError as error:
            fail(3, str(error))

        kind = None
        for number, line in enumerate(lines[3:], 4):
            if changes.ended:
                fail(number, "text after eco_end")
            if line.startswith("#"):
                routes = changes.routes
                if line == f"# round {routes + 1}":
                    kind = "round"
                elif routes and line == f"# reverts after round {routes}":
                    kind = "reverts"
                elif line == "# final flavor round":
                    kind = "final"
                else:
                    fail(number, f"unexpected comment {line!r}")
                changes.sections.append(Section(kind))
                continue
            try:
                words = split_tcl_words(line)
            except ValueError as error:
                fail(number, str(error))
            command = words[0] if words else ""
            if command == "eco_end" and len(words) == 1:
                changes.ended = True
                continue
            if command == "eco_route" and len(words) == 2 and words[1].isdigit():
                if int(words[1]) != changes.routes + 1:
                    fail(number, f"routing step {words[1]} follows step {changes.routes}")
                changes.sections.append(Section("route", route=int(words[1])))
                kind = None
                continue
            edit_kind = {"eco_swap_master": "swap", "eco_remove_buffer": "remove", "eco_restore": "restore"}.get(command)
            if edit_kind is None:
                fail(number, f"unexpected command {command or line!r}")
            if kind is None:
                fail(number, "edit outside a round")
            try:
                edit = Edit.from_fields([edit_kind, *words[1:]])
            except ValueError as error:
                fail(number, str(error))
            if kind == "final" and edit.kind != "swap":
                fail(number, "the final flavor round holds swaps only")
            changes.sections[-1].edits.append(edit)

        if not changes.ended:
            fail(len(lines), "no eco_end")
        for section in changes.sections:
            if section.kind != "route" and not section.edits:
                fail(None, f"empty {section.kind} section")
            if section.edits != sort_edits(section.edits):
                fail(None, f"the edits of a {section.kind} section are not sorted by instance")
        if changes.text() != text:
            fail(None, "not in the form that strathspey writes")
        return changes
