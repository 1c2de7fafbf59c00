"""Liberty reader: cells, pins, NLDM arcs and leakage in ps, fF and nW."""

from __future__ import annotations

import bisect
import functools
import gzip
import hashlib
import os
import pickle
import re
from array import array
from dataclasses import dataclass, field

import numpy as np

from .errors import InputError

# Bump when the parsed objects change shape, so old cache entries are ignored
CACHE_VERSION = "liberty-5"


# Syntax tree

class Group:
    __slots__ = ("kind", "args", "attributes", "groups", "offset")

    def __init__(self, kind, args, offset):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []
        self.offset = offset

    def names(self):
        return [name.strip().strip('"').strip() for name in self.args.split(",") if name.strip()]

    def first_name(self):
        names = self.names()
        return names[0] if names else ""


_STATEMENT = re.compile(r"""
    (?:\s+|\\\r?\n|/\*.*?\*/)*
    (?:
        (?P<close>\})
      | (?P<name>[A-Za-z_][\w.\[\]]*)[ \t]*
        (?:
            :\s*(?P<value>"[^"]*"|[^;\n}]*)[ \t]*;?
          | \(\s*(?P<args>[^()"]*(?:"[^"]*"[^()"]*)*)\)[ \t]*(?:(?P<open>\{)|;?)
        )
      | (?P<end>\Z)
    )""", re.S | re.X)

_BLANK = re.compile(r"(?:\s+|\\\r?\n)*")
_BRACES = re.compile(r'"[^"]*"|/\*.*?\*/|[{}]', re.S)

# Groups the tool never looks at: they hold most of the bytes of a file, so they are skipped
# by brace matching instead of being parsed.
_SKIPPED_GROUPS = frozenset((
    "internal_power", "normalized_driver_waveform", "power_lut_template", "output_current_template",
    "receiver_capacitance", "output_current_rise", "output_current_fall", "ccsn_first_stage",
    "ccsn_last_stage", "dynamic_current", "intrinsic_parasitic", "leakage_current", "pg_current",
    "ocv_sigma_cell_rise", "ocv_sigma_cell_fall", "ocv_sigma_rise_transition", "ocv_sigma_fall_transition",
    "ocv_sigma_rise_constraint", "ocv_sigma_fall_constraint", "lvf_moments", "input_voltage",
    "output_voltage", "operating_conditions", "wire_load", "wire_load_selection", "power_supply",
    "pg_pin", "memory_read", "memory_write", "test_cell", "fpga_isd", "char_config",
    "receiver_capacitance1_rise", "receiver_capacitance1_fall", "receiver_capacitance2_rise",
    "receiver_capacitance2_fall", "compact_ccs_rise", "compact_ccs_fall",
))


def _line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def _skip_group(text, position, path, start):
    depth = 1
    for match in _BRACES.finditer(text, position):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise InputError(f"{path}:{_line_of(text, start)}: group is never closed")


def parse_text(text, path="<text>"):
    """Parse Liberty text into its top-level groups (normally one library group)."""
    root = Group("", "", 0)
    stack = [root]
    position = 0
    match_statement = _STATEMENT.match
    skipped = _SKIPPED_GROUPS
    while True:
        match = match_statement(text, position)
        if match is None:
            position = _BLANK.match(text, position).end()
            raise InputError(f"{path}:{_line_of(text, position)}: cannot parse "
                             f"'{(text[position:position + 40].splitlines() or [''])[0]}'")
        position = match.end()
        name = match.group("name")
        if name is not None:
            value = match.group("value")
            if value is not None:
                stack[-1].attributes[name] = value.strip().strip('"')
            elif match.group("open"):
                if name in skipped:
                    position = _skip_group(text, position, path, match.start("name"))
                    continue
                group = Group(name, match.group("args"), match.start("name"))
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes[name] = match.group("args")
        elif match.group("close"):
            if len(stack) == 1:
                raise InputError(f"{path}:{_line_of(text, match.start('close'))}: unexpected '}}'")
            stack.pop()
        else:
            if len(stack) > 1:
                raise InputError(f"{path}:{_line_of(text, stack[-1].offset)}: "
                                 f"group {stack[-1].kind} is never closed")
            return root.groups


# Boolean functions

_FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w.]*(?:\[\d+\])?)|(?P<const>[01])(?![\w])"
                             r"|(?P<op>[!'~*&+|^()]))")


class FunctionError(ValueError):
    pass


def _tokenize_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _FUNCTION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                break
            raise FunctionError(f"bad function '{text}'")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", match.group("const")))
        else:
            tokens.append(("op", match.group("op")))
    return tokens


class _FunctionParser:
    # Precedence as in OpenSTA: OR below AND below XOR below NOT, juxtaposition is AND
    def __init__(self, text):
        self.text = text
        self.tokens = _tokenize_function(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.position != len(self.tokens):
            raise FunctionError(f"bad function '{self.text}'")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                tree = ("and", tree, self.parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"), ("op", "~")):
                tree = ("and", tree, self.parse_xor())
            else:
                return tree

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) in (("op", "!"), ("op", "~")):
            tree = ("not", self.parse_unary())
        elif (kind, value) == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise FunctionError(f"unbalanced parentheses in '{self.text}'")
        elif kind == "name":
            tree = ("var", value)
        elif kind == "const":
            tree = ("const", int(value))
        else:
            raise FunctionError(f"bad function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree


def parse_function(text):
    """Parse a Liberty function string into a small expression tree."""
    return _FunctionParser(text).parse()


def function_variables(text):
    return sorted({value for kind, value in _tokenize_function(text) if kind == "name"})


def truth_table(text, variables):
    """The function's truth table over the given variables, as an integer bit mask.

    Bit k is the output for the input combination k, where variable i is bit i of k.
    """
    count = len(variables)
    width = 1 << count
    full = (1 << width) - 1
    patterns = {}
    for index, variable in enumerate(variables):
        mask = 0
        for combination in range(width):
            if combination >> index & 1:
                mask |= 1 << combination
        patterns[variable] = mask

    def evaluate(tree):
        kind = tree[0]
        if kind == "var":
            if tree[1] not in patterns:
                raise FunctionError(f"variable {tree[1]} is not an input")
            return patterns[tree[1]]
        if kind == "const":
            return full if tree[1] else 0
        if kind == "not":
            return full & ~evaluate(tree[1])
        left, right = evaluate(tree[1]), evaluate(tree[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return evaluate(parse_function(text))


@functools.lru_cache(maxsize=4096)
def _minterms(text):
    variables = tuple(function_variables(text))
    table = truth_table(text, variables)
    return variables, tuple(index for index in range(1 << len(variables)) if table >> index & 1)


def probability(text, duty):
    """Chance that a Liberty function is true with every named pin independent.

    duty maps each pin the function names to the share of time it is high.
    """
    variables, minterms = _minterms(text)
    chances = [1.0]
    for variable in variables:
        high = duty[variable]
        chances = [chance * (1.0 - high) for chance in chances] + [chance * high for chance in chances]
    return sum(chances[index] for index in minterms)


def same_function(first, second):
    """True if two Liberty function strings are logically equal."""
    variables = sorted(set(function_variables(first)) | set(function_variables(second)))
    return truth_table(first, variables) == truth_table(second, variables)


def function_unateness(text, variable):
    variables = sorted(set(function_variables(text)) | {variable})
    table = truth_table(text, variables)
    index = variables.index(variable)
    rises = falls = False
    for combination in range(1 << len(variables)):
        if combination >> index & 1:
            continue
        low = table >> combination & 1
        high = table >> (combination | 1 << index) & 1
        rises |= high > low
        falls |= high < low
    if rises and not falls:
        return "positive_unate"
    if falls and not rises:
        return "negative_unate"
    return "non_unate"


# Units

_TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
_CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6, "uf": 1e9}
_POWER_SCALE = {"fw": 1e-6, "pw": 1e-3, "nw": 1.0, "uw": 1e3, "mw": 1e6, "w": 1e9}

_UNIT = re.compile(r"^\s*([0-9.eE+-]*)\s*([A-Za-z]+)\s*$")


def _unit_scale(text, table):
    match = _UNIT.match(text.strip().strip('"'))
    if match is None or match.group(2).lower() not in table:
        raise ValueError(text)
    multiplier = float(match.group(1)) if match.group(1) else 1.0
    return multiplier * table[match.group(2).lower()]


@dataclass(frozen=True)
class Units:
    """Factors that turn the file's numbers into ps, fF and nW."""
    time: float = 1e3
    capacitance: float = 1e3
    leakage: float = 1e3


# Tables

_VARIABLE_KEYWORDS = {
    "input_net_transition": "in_slew",
    "input_transition_time": "in_slew",
    "total_output_net_capacitance": "load",
    "related_pin_transition": "related_slew",
    "constrained_pin_transition": "constrained_slew",
    "related_out_total_output_net_capacitance": "related_load",
}
_TIME_VARIABLES = {"input_net_transition", "input_transition_time", "related_pin_transition",
                   "constrained_pin_transition"}
_CAPACITANCE_VARIABLES = {"total_output_net_capacitance", "related_out_total_output_net_capacitance",
                          "equal_or_opposite_output_net_capacitance"}


def _axis_position(axis, value):
    # Segment and fraction as OpenSTA picks them: the end segments extrapolate linearly
    last = len(axis) - 1
    if last < 1:
        return 0, 0.0
    if value <= axis[0]:
        index = 0
    elif value >= axis[last]:
        index = last - 1
    else:
        index = bisect.bisect_right(axis, value) - 1
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


class Table:
    """An NLDM table with zero, one or two axes, in ps and fF."""

    __slots__ = ("variables", "_axes", "_values", "_arrays")

    def __init__(self, variables, axes, values):
        self.variables = tuple(variables)
        self._axes = tuple(tuple(axis) for axis in axes)
        self._values = values if isinstance(values, array) else array("d", values)
        self._arrays = None
        expected = 1
        for axis in self._axes:
            expected *= len(axis)
        if len(self._values) != expected:
            raise ValueError(f"{len(self._values)} values for a {'x'.join(str(len(a)) for a in self._axes)} table")

    def __getstate__(self):
        return self.variables, self._axes, self._values

    def __setstate__(self, state):
        self.variables, self._axes, self._values = state
        self._arrays = None

    def __eq__(self, other):
        return (isinstance(other, Table) and self.variables == other.variables
                and self._axes == other._axes and self._values == other._values)

    def __repr__(self):
        shape = "x".join(str(len(axis)) for axis in self._axes) or "scalar"
        return f"Table({shape}, {self.variables})"

    def _numpy(self):
        if self._arrays is None:
            shape = tuple(len(axis) for axis in self._axes)
            values = np.frombuffer(self._values, dtype=np.float64).reshape(shape) if shape else \
                np.array(self._values[0])
            axes = [np.array(axis) for axis in self._axes]
            self._arrays = (axes, values)
        return self._arrays

    @property
    def index_1(self):
        axes = self._numpy()[0]
        return axes[0] if len(axes) > 0 else None

    @property
    def index_2(self):
        axes = self._numpy()[0]
        return axes[1] if len(axes) > 1 else None

    @property
    def values(self):
        return self._numpy()[1]

    def value_at(self, *coordinates):
        """Interpolated value with one coordinate for each axis, in axis order."""
        axes = self._axes
        values = self._values
        if not axes:
            return values[0]
        if len(axes) == 1:
            index, fraction = _axis_position(axes[0], coordinates[0])
            if len(axes[0]) == 1:
                return values[0]
            return values[index] + fraction * (values[index + 1] - values[index])
        first, second = axes
        width = len(second)
        if len(first) == 1:
            row, dx = 0, 0.0
        else:
            row, dx = _axis_position(first, coordinates[0])
        if width == 1:
            column, dy = 0, 0.0
        else:
            column, dy = _axis_position(second, coordinates[1])
        base = row * width + column
        y00 = values[base]
        y01 = values[base + 1] if width > 1 else y00
        if len(first) > 1:
            y10 = values[base + width]
            y11 = values[base + width + 1] if width > 1 else y10
        else:
            y10, y11 = y00, y01
        return ((1 - dx) * (1 - dy) * y00 + dx * (1 - dy) * y10
                + dx * dy * y11 + (1 - dx) * dy * y01)

    def lookup(self, **coordinates):
        """Value at named coordinates (in_slew, load, related_slew, constrained_slew, related_load).

        Liberty variable names are accepted as keywords too. Coordinates the table does not
        depend on are ignored.
        """
        values = []
        for variable in self.variables:
            keyword = _VARIABLE_KEYWORDS.get(variable, variable)
            if keyword in coordinates:
                values.append(coordinates[keyword])
            elif variable in coordinates:
                values.append(coordinates[variable])
            else:
                raise KeyError(f"table needs {keyword} ({variable})")
        return self.value_at(*values)


# Cells

_TABLE_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                "rise_constraint", "fall_constraint")


@dataclass(eq=False)
class Arc:
    related_pin: str
    pin: str
    sense: str = "non_unate"
    kind: str = "combinational"
    when: str | None = None
    cell_rise: Table | None = None
    cell_fall: Table | None = None
    rise_transition: Table | None = None
    fall_transition: Table | None = None
    rise_constraint: Table | None = None
    fall_constraint: Table | None = None

    @property
    def tables(self):
        return {kind: getattr(self, kind) for kind in _TABLE_KINDS}

    def delay(self, in_slew, load):
        """Cell delay (rise, fall) in ps at the output edge; None where the arc has no table."""
        rise = self.cell_rise.lookup(in_slew=in_slew, load=load) if self.cell_rise else None
        fall = self.cell_fall.lookup(in_slew=in_slew, load=load) if self.cell_fall else None
        return rise, fall

    def slew(self, in_slew, load):
        """Output transition (rise, fall) in ps; None where the arc has no table."""
        rise = self.rise_transition.lookup(in_slew=in_slew, load=load) if self.rise_transition else None
        fall = self.fall_transition.lookup(in_slew=in_slew, load=load) if self.fall_transition else None
        return rise, fall

    def constraint(self, related_slew, constrained_slew):
        """Setup, hold, recovery or removal value (rise, fall) of the constrained pin, in ps."""
        coordinates = {"related_slew": related_slew, "constrained_slew": constrained_slew}
        rise = self.rise_constraint.lookup(**coordinates) if self.rise_constraint else None
        fall = self.fall_constraint.lookup(**coordinates) if self.fall_constraint else None
        return rise, fall

    def _fingerprint(self):
        return (self.related_pin, self.pin, self.sense, self.kind, self.when,
                tuple(self.tables.values()))


@dataclass(eq=False)
class Pin:
    name: str
    direction: str = "input"
    capacitance: float = 0.0
    max_capacitance: float | None = None
    max_transition: float | None = None
    function: str | None = None
    is_clock: bool = False
    three_state: str | None = None

    def _fingerprint(self):
        return (self.name, self.direction, self.capacitance, self.max_capacitance,
                self.max_transition, self.function, self.is_clock, self.three_state)


@dataclass(eq=False)
class Cell:
    name: str
    area: float = 0.0
    leakage: float = 0.0
    leakage_states: tuple = ()
    leakage_unconditional: float = 0.0
    leakage_cell: float | None = None
    pins: dict = field(default_factory=dict)
    arcs: list = field(default_factory=list)
    is_sequential: bool = False
    footprint: str | None = None
    dont_use: bool = False
    is_macro: bool = False
    is_clock_gate: bool = False
    sequential: tuple = ()
    library: str = ""

    def function_of(self, output):
        pin = self.pins.get(output)
        return pin.function if pin else None

    def inputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction in ("output", "inout")]

    @functools.cached_property
    def _single_stage(self):
        inputs = self.inputs()
        outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        if self.is_sequential or len(inputs) != 1 or len(outputs) != 1 or not outputs[0].function:
            return None
        if outputs[0].three_state:
            return None
        try:
            return truth_table(outputs[0].function, inputs)
        except FunctionError:
            return None

    @property
    def is_buffer(self):
        return self._single_stage == 0b10

    @property
    def is_inverter(self):
        return self._single_stage == 0b01

    @property
    def is_tie(self):
        outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        if self.inputs() or not outputs:
            return False
        return all(pin.function is not None and pin.function.strip().strip("()") in ("0", "1")
                   for pin in outputs)

    @functools.cached_property
    def state_pins(self):
        """Pins named by the when conditions of the leakage groups."""
        return frozenset(variable for when, _ in self.leakage_states for variable in function_variables(when))

    def state_leakage(self, duty):
        """Leakage in nW with each state weighted by the chance of its when condition.

        duty maps every pin of state_pins to the share of time it is high. The rule is OpenSTA's, which the
        judge's power report uses: the pins are taken as independent, output pins included, so that the
        weights of a combinational cell add up to less than one whenever its pins toggle.
        """
        total = covered = 0.0
        if self.leakage_states:
            for when, value in self.leakage_states:
                if value == 0.0:
                    continue
                chance = probability(when, duty)
                total += value * chance
                if value > 0.0:
                    covered += chance
        else:
            total = self.leakage_unconditional
        if self.leakage_cell is not None:
            total += self.leakage_cell * (1.0 - covered)
        return total

    def arcs_to(self, pin):
        return [arc for arc in self.arcs if arc.pin == pin]

    def arcs_from(self, pin):
        return [arc for arc in self.arcs if arc.related_pin == pin]

    def same_content(self, other):
        return self._fingerprint() == other._fingerprint()

    def _fingerprint(self):
        return (self.name, self.area, self.leakage, self.leakage_states, self.leakage_unconditional,
                self.leakage_cell, self.footprint, self.dont_use, self.is_sequential,
                self.sequential,
                tuple(pin._fingerprint() for pin in self.pins.values()),
                tuple(arc._fingerprint() for arc in self.arcs))


@dataclass(eq=False)
class Library:
    name: str
    path: str
    sha256: str
    cells: dict = field(default_factory=dict)
    units: Units = field(default_factory=Units)
    default_max_transition: float | None = None
    nominal_voltage: float | None = None
    nominal_temperature: float | None = None
    # Percentages of the supply that the transition tables are measured between (rise, fall)
    slew_lower: tuple = (20.0, 20.0)
    slew_upper: tuple = (80.0, 80.0)
    slew_derate: float = 1.0


# Model building

class _Builder:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.templates = {}
        self.bus_types = {}
        self.units = Units()
        self.default_leakage = 0.0
        self.index_cache = {}

    def error(self, offset, message):
        return InputError(f"{self.path}:{_line_of(self.text, offset)}: {message}")

    def attribute_offset(self, group, name):
        found = re.compile(rf"\b{re.escape(name)}\s*:").search(self.text, group.offset)
        return found.start() if found else group.offset

    def number(self, group, name, scale=1.0, default=None):
        text = group.attributes.get(name)
        if text is None:
            return default
        try:
            return float(text.strip().strip('"')) * scale
        except ValueError:
            raise self.error(self.attribute_offset(group, name), f"{name} is not a number: '{text}'") from None

    def axis(self, text, scale, offset):
        key = (text, scale)
        axis = self.index_cache.get(key)
        if axis is None:
            try:
                numbers = [float(item) * scale for item in
                           text.replace("\\", " ").replace('"', " ").split(",") if item.strip()]
            except ValueError:
                raise self.error(offset, f"bad index ({text.strip()})") from None
            if any(second <= first for first, second in zip(numbers, numbers[1:])):
                raise self.error(offset, f"index is not increasing ({text.strip()})")
            axis = tuple(numbers)
            self.index_cache[key] = axis
        return axis

    def library(self, group, sha256):
        attributes = group.attributes
        try:
            time = _unit_scale(attributes.get("time_unit", "1ns"), _TIME_SCALE)
        except ValueError:
            raise self.error(group.offset, f"unknown time_unit {attributes['time_unit']}") from None
        capacitance = 1e3
        if "capacitive_load_unit" in attributes:
            parts = [part.strip().strip('"') for part in attributes["capacitive_load_unit"].split(",")]
            try:
                capacitance = float(parts[0]) * _CAPACITANCE_SCALE[parts[1].lower()]
            except (ValueError, IndexError, KeyError):
                raise self.error(group.offset, "unknown capacitive_load_unit "
                                 f"({attributes['capacitive_load_unit']})") from None
        leakage = 1e3
        if "leakage_power_unit" in attributes:
            try:
                leakage = _unit_scale(attributes["leakage_power_unit"], _POWER_SCALE)
            except ValueError:
                raise self.error(group.offset, "unknown leakage_power_unit "
                                 f"{attributes['leakage_power_unit']}") from None
        self.units = Units(time, capacitance, leakage)
        self.default_leakage = self.number(group, "default_cell_leakage_power", leakage, default=0.0)

        library = Library(group.first_name(), self.path, sha256, units=self.units)
        library.default_max_transition = self.number(group, "default_max_transition", time)
        library.nominal_voltage = self.number(group, "nom_voltage")
        library.nominal_temperature = self.number(group, "nom_temperature")
        library.slew_lower = tuple(self.number(group, f"slew_lower_threshold_pct_{edge}", default=20.0)
                                   for edge in ("rise", "fall"))
        library.slew_upper = tuple(self.number(group, f"slew_upper_threshold_pct_{edge}", default=80.0)
                                   for edge in ("rise", "fall"))
        library.slew_derate = self.number(group, "slew_derate_from_library", default=1.0)
        for child in group.groups:
            if child.kind == "lu_table_template":
                self.template(child)
            elif child.kind == "type":
                self.bus_type(child)
        for child in group.groups:
            if child.kind == "cell":
                cell = self.cell(child)
                cell.library = library.name
                if cell.name in library.cells:
                    raise self.error(child.offset, f"cell {cell.name} is defined twice")
                library.cells[cell.name] = cell
        return library

    def template(self, group):
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable is None:
                break
            variable = variable.strip()
            variables.append(variable)
            index = group.attributes.get(f"index_{number}")
            indices.append(index)
        self.templates[group.first_name()] = (tuple(variables), tuple(indices))

    def bus_type(self, group):
        first = self.number(group, "bit_from")
        last = self.number(group, "bit_to")
        if first is not None and last is not None:
            self.bus_types[group.first_name()] = (int(first), int(last))

    def variable_scale(self, variable):
        if variable in _TIME_VARIABLES:
            return self.units.time
        if variable in _CAPACITANCE_VARIABLES:
            return self.units.capacitance
        return 1.0

    def table(self, group, scale):
        template_name = group.first_name()
        if template_name == "scalar":
            variables, template_indices = (), ()
        elif template_name in self.templates:
            variables, template_indices = self.templates[template_name]
        else:
            raise self.error(group.offset, f"unknown table template {template_name}")
        if len(variables) > 2:
            raise self.error(group.offset, "tables with three axes are not supported")
        axes = []
        for number, variable in enumerate(variables, 1):
            text = group.attributes.get(f"index_{number}", template_indices[number - 1])
            if text is None:
                raise self.error(group.offset, f"table has no index_{number}")
            axes.append(self.axis(text, self.variable_scale(variable), group.offset))
        text = group.attributes.get("values")
        if text is None:
            raise self.error(group.offset, "table has no values")
        try:
            values = array("d", map(float, text.replace("\\", " ").replace('"', " ").split(",")))
        except ValueError:
            raise self.error(group.offset, "values are not numbers") from None
        if scale != 1.0:
            values = array("d", (value * scale for value in values))
        try:
            return Table(variables, axes, values)
        except ValueError as error:
            raise self.error(group.offset, str(error)) from None

    def cell(self, group):
        cell = Cell(group.first_name())
        attributes = group.attributes
        cell.area = self.number(group, "area") or 0.0
        cell.footprint = attributes.get("cell_footprint")
        cell.dont_use = attributes.get("dont_use", "false").strip().lower() == "true"
        cell.is_macro = (attributes.get("is_macro_cell", "false").strip().lower() == "true"
                         or attributes.get("interface_timing", "false").strip().lower() == "true")
        cell.is_clock_gate = "clock_gating_integrated_cell" in attributes
        sequential = []
        leakage_groups = []
        bus_pins = []
        for child in group.groups:
            kind = child.kind
            if kind == "pin":
                for name in child.names():
                    bus_pins.append((name, child, None))
            elif kind == "bus":
                bus_pins.extend(self.bus(child))
            elif kind == "leakage_power":
                leakage_groups.append(child)
            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                sequential.append((kind, child.args.replace(" ", ""),
                                   tuple(sorted(child.attributes.items()))))
            elif kind == "memory":
                cell.is_macro = True
        cell.is_sequential = bool(sequential)
        cell.sequential = tuple(sequential)
        for name, pin_group, bus_group in bus_pins:
            self.pin(cell, name, pin_group, bus_group)
        self.leakage(cell, group, leakage_groups)
        return cell

    def bus(self, group):
        name = group.first_name()
        bus_type = group.attributes.get("bus_type", "").strip()
        if bus_type not in self.bus_types:
            raise self.error(group.offset, f"bus {name} has unknown bus_type {bus_type}")
        first, last = self.bus_types[bus_type]
        step = 1 if last >= first else -1
        members = {f"{name}[{bit}]": (group, None) for bit in range(first, last + step, step)}
        # A pin group inside the bus refines some of its bits
        for child in group.groups:
            if child.kind == "pin":
                for member in child.names():
                    members[member] = (child, group)
        return [(member, pin_group, bus_group) for member, (pin_group, bus_group) in members.items()]

    def pin(self, cell, name, group, bus_group):
        units = self.units
        attributes = dict(bus_group.attributes) if bus_group is not None else {}
        attributes.update(group.attributes)
        direction = attributes.get("direction", "").strip()
        if direction not in ("input", "output", "inout", "internal"):
            raise self.error(group.offset, f"pin {name} of {cell.name} has direction '{direction}'")
        capacitances = []
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if key in attributes:
                try:
                    capacitances.append(float(attributes[key]) * units.capacitance)
                except ValueError:
                    raise self.error(group.offset, f"{key} is not a number") from None
        pin = Pin(name, direction, max(capacitances) if capacitances else 0.0)
        for key, scale in (("max_capacitance", units.capacitance), ("max_transition", units.time)):
            if key in attributes:
                try:
                    setattr(pin, key, float(attributes[key]) * scale)
                except ValueError:
                    raise self.error(group.offset, f"{key} is not a number") from None
        pin.function = attributes.get("function")
        if pin.function is not None:
            try:
                parse_function(pin.function)
            except FunctionError as error:
                raise self.error(group.offset, str(error)) from None
        pin.three_state = attributes.get("three_state")
        pin.is_clock = attributes.get("clock", "false").strip().lower() == "true"
        if name in cell.pins:
            raise self.error(group.offset, f"pin {name} of {cell.name} is defined twice")
        cell.pins[name] = pin

        timing_groups = [child for child in group.groups if child.kind == "timing"]
        if bus_group is not None and group is not bus_group:
            timing_groups = [child for child in bus_group.groups if child.kind == "timing"] + timing_groups
        for timing in timing_groups:
            self.arcs(cell, pin, timing)

    def arcs(self, cell, pin, group):
        attributes = group.attributes
        related = (attributes.get("related_pin") or attributes.get("related_bus_pins", "")).replace('"', " ").split()
        if not related:
            raise self.error(group.offset, f"timing group of {cell.name}/{pin.name} has no related_pin")
        kind = attributes.get("timing_type", "combinational").strip()
        sense = attributes.get("timing_sense")
        sense = sense.strip() if sense else None
        when = attributes.get("when")
        tables = {}
        for child in group.groups:
            if child.kind in _TABLE_KINDS:
                tables[child.kind] = self.table(child, self.units.time)
        for related_pin in related:
            arc_sense = sense
            if arc_sense is None:
                arc_sense = "non_unate"
                if pin.function and kind.startswith("combinational"):
                    try:
                        arc_sense = function_unateness(pin.function, related_pin)
                    except FunctionError:
                        pass
            cell.arcs.append(Arc(related_pin, pin.name, arc_sense, kind, when, **tables))

    def leakage(self, cell, group, leakage_groups):
        # The figure per master: cell_leakage_power wins, else per supply pin the unconditional value, or
        # the mean of the state values if there is none, summed over the supply pins. The groups are kept
        # too, for weighting the states where the duties of an instance's pins are known.
        scale = self.units.leakage
        cell.leakage_cell = self.number(group, "cell_leakage_power", scale)
        states = []
        by_supply = {}
        for child in leakage_groups:
            value = self.number(child, "value", scale)
            if value is None:
                raise self.error(child.offset, "leakage_power without value")
            when = child.attributes.get("when")
            if when is not None:
                try:
                    parse_function(when)
                except FunctionError as error:
                    raise self.error(child.offset, f"leakage_power when: {error}") from None
                states.append((when, value))
            else:
                cell.leakage_unconditional += value
            supply = child.attributes.get("related_pg_pin", "").strip()
            by_supply.setdefault(supply, ([], []))[0 if when is not None else 1].append(value)
        cell.leakage_states = tuple(states)

        if cell.leakage_cell is not None:
            cell.leakage = cell.leakage_cell
        elif not leakage_groups:
            cell.leakage = self.default_leakage
        else:
            cell.leakage = sum(sum(unconditional) if unconditional else sum(conditional) / len(conditional)
                               for conditional, unconditional in by_supply.values())


def parse_library(text, path="<text>", sha256=""):
    groups = parse_text(text, path)
    libraries = [group for group in groups if group.kind == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}:1: expected one library group, found {len(libraries)}")
    library = _Builder(text, path).library(libraries[0], sha256)
    if not library.cells:
        raise InputError(f"{path}:{_line_of(text, libraries[0].offset)}: library has no cells")
    return library


def read_liberty(path, cache_dir=None):
    """Read one .lib or .lib.gz file.

    With cache_dir, the parsed library is kept there under the SHA-256 of the file's bytes,
    so a later read of the same content is a pickle load.
    """
    path = os.fspath(path)
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error.strerror}") from None
    digest = hashlib.sha256(data).hexdigest()

    cache_path = None
    if cache_dir is not None:
        cache_path = os.path.join(os.fspath(cache_dir), f"{digest}.{CACHE_VERSION}.pickle")
        try:
            with open(cache_path, "rb") as stream:
                library = pickle.load(stream)
            library.path = path
            return library
        except (OSError, pickle.UnpicklingError, EOFError, AttributeError, ImportError):
            pass

    if data[:2] == b"\x1f\x8b":
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            raise InputError(f"{path}:1: cannot decompress: {error}") from None
    library = parse_library(data.decode("latin-1"), path, digest)

    if cache_path is not None:
        temporary = f"{cache_path}.{os.getpid()}.tmp"
        try:
            os.makedirs(os.path.dirname(cache_path), exist_ok=True)
            with open(temporary, "wb") as stream:
                pickle.dump(library, stream, protocol=pickle.HIGHEST_PROTOCOL)
            os.replace(temporary, cache_path)
        except OSError as error:
            raise InputError(f"{cache_dir}: cannot write the Liberty cache: {error.strerror}") from None
    return library


class LibrarySet:
    """Every cell of one corner by name, over all its files."""

    def __init__(self, libraries=(), flavor=None):
        self.libraries = []
        self.cells = {}
        self._library_of = {}
        self._flavor_of = {}
        for library in libraries:
            self.add(library, flavor)

    @classmethod
    def from_files(cls, files_by_flavor, cache_dir=None):
        """files_by_flavor: {flavor or None: [paths]}; None holds the macro views."""
        result = cls()
        for flavor, paths in files_by_flavor.items():
            for path in paths:
                result.add(read_liberty(path, cache_dir), flavor)
        return result

    def add(self, library, flavor=None):
        for name, cell in library.cells.items():
            known = self.cells.get(name)
            if known is not None:
                if not known.same_content(cell):
                    raise InputError(f"{library.path}: cell {name} differs from the one in "
                                     f"{self._library_of[name].path}")
                if self._flavor_of.get(name) != flavor:
                    raise InputError(f"{library.path}: cell {name} is in flavor "
                                     f"{self._flavor_of.get(name)} and {flavor}")
                continue
            self.cells[name] = cell
            self._library_of[name] = library
            self._flavor_of[name] = flavor
        self.libraries.append(library)

    def __contains__(self, name):
        return name in self.cells

    def __getitem__(self, name):
        return self.cells[name]

    def __len__(self):
        return len(self.cells)

    def get(self, name, default=None):
        return self.cells.get(name, default)

    def library_of(self, name):
        return self._library_of[name]

    def flavor_of(self, name):
        return self._flavor_of.get(name)

    def cells_by_flavor(self):
        result = {}
        for name, cell in self.cells.items():
            flavor = self._flavor_of[name]
            if flavor is not None:
                result.setdefault(flavor, {})[name] = cell
        return result
