"""Delay, slew and limit changes of candidate moves, looked up in the NLDM tables."""

from __future__ import annotations

import math
from array import array
from dataclasses import dataclass

import numpy as np

from .errors import InputError
from .timing import _ranges

TABLE_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
AXIS_ROLE = {
    "input_net_transition": 0, "input_transition_time": 0, "related_pin_transition": 0,
    "total_output_net_capacitance": 1, "constrained_pin_transition": 1,
}
SETUP_KINDS = ("setup", "recovery")
HOLD_KINDS = ("hold", "removal")
LIMIT_TOLERANCE = 1e-6

ELECTRICAL_REASONS = {1: "max_slew", 2: "max_capacitance", 3: "max_fanout"}


# Tables

class TableBank:
    """The NLDM tables of one corner, padded to one shape so that any mix can be looked up at once."""

    def __init__(self):
        self._index = {}
        self._tables = []
        self._packed = None

    def add(self, table, owner):
        if table is None:
            return -1
        key = id(table)
        position = self._index.get(key)
        if position is None:
            position = self._index[key] = len(self._tables)
            self._tables.append((table, owner))
            self._packed = None
        return position

    def _pack(self):
        canonical = [_canonical(table, owner) for table, owner in self._tables]
        width = max([2] + [max(len(x), len(y)) for x, y, _ in canonical])
        count = len(canonical)
        values = np.zeros((count, width, width))
        axes = {}
        axis_x = np.zeros(count, dtype=np.int64)
        axis_y = np.zeros(count, dtype=np.int64)
        for position, (x, y, table_values) in enumerate(canonical):
            values[position, :len(x), :len(y)] = table_values
            axis_x[position] = axes.setdefault(tuple(x), len(axes))
            axis_y[position] = axes.setdefault(tuple(y), len(axes))
        # All axes end to end, each lifted by its own offset, so that one search finds every segment
        ordered = [np.array(axis) for axis in axes]
        span = max(float(np.abs(np.concatenate(ordered)).max()), 1.0) * 4.0 + 1e6
        starts = np.cumsum([0] + [len(axis) for axis in ordered])
        joined = np.concatenate([axis + number * span for number, axis in enumerate(ordered)])
        sizes = np.array([len(axis) for axis in ordered], dtype=np.int64)
        self._packed = (values.reshape(-1), width, (joined, starts[:-1], sizes, span), axis_x, axis_y)

    def lookup_shared(self, memo, key, ids, x, y):
        """lookup() that reuses an earlier answer for the same tables, recomputing only moved points.

        Scenes of one corner in different modes mostly see the same slews and loads.
        """
        ids = np.asarray(ids, dtype=np.int64)
        x = np.asarray(x, dtype=float)
        y = np.asarray(y, dtype=float)
        earlier = memo.get(key)
        if earlier is not None and earlier[0].shape == ids.shape and np.array_equal(earlier[0], ids):
            _, old_x, old_y, result = earlier
            same_x = (old_x == x) | (np.isnan(old_x) & np.isnan(x))
            same_y = (old_y == y) | (np.isnan(old_y) & np.isnan(y))
            moved = ~(same_x & same_y)
            result = result.copy()
            if moved.any():
                result[moved] = self.lookup(ids[moved], x[moved], y[moved])
        else:
            result = self.lookup(ids, x, y)
        memo[key] = (ids, x, y, result)
        return result

    def lookup(self, ids, x, y):
        """Values of tables ids at (x, y), NaN where an id is negative; extrapolated as OpenSTA does."""
        ids = np.asarray(ids, dtype=np.int64)
        result = np.full(len(ids), np.nan)
        if len(ids) == 0 or not self._tables:
            return result
        if self._packed is None:
            self._pack()
        values, width, axes, axis_x, axis_y = self._packed
        x = np.nan_to_num(np.asarray(x, dtype=float), nan=0.0, posinf=0.0, neginf=0.0)
        y = np.nan_to_num(np.asarray(y, dtype=float), nan=0.0, posinf=0.0, neginf=0.0)
        valid = ids >= 0
        table = np.where(valid, ids, 0)
        row, dx = _position(axes, axis_x[table], x)
        column, dy = _position(axes, axis_y[table], y)
        corner = (table * width + row) * width + column
        y00 = values[corner]
        y01 = values[corner + 1]
        y10 = values[corner + width]
        y11 = values[corner + width + 1]
        value = ((1 - dx) * (1 - dy) * y00 + dx * (1 - dy) * y10 + dx * dy * y11 + (1 - dx) * dy * y01)
        result[valid] = value[valid]
        return result


def _position(axes, which, values):
    """Segment and fraction on each query's axis: the end segments extrapolate linearly."""
    joined, starts, sizes, span = axes
    values = np.clip(values, -span / 4.0, span / 4.0)
    first = starts[which]
    count = np.searchsorted(joined, values + which * span, side="right") - first
    size = sizes[which]
    index = np.clip(count - 1, 0, np.maximum(size - 2, 0))
    low = joined[first + index] - which * span
    high = joined[np.minimum(first + index + 1, len(joined) - 1)] - which * span
    with np.errstate(invalid="ignore", divide="ignore"):
        fraction = np.where(size > 1, (values - low) / np.where(size > 1, high - low, 1.0), 0.0)
    return index, fraction


def _canonical(table, owner):
    """Axes (slew-like, load-like) and a 2-D value grid for a table of zero, one or two variables."""
    values = np.asarray(table.values, dtype=float)
    axes = [axis for axis in (table.index_1, table.index_2) if axis is not None]
    roles = []
    for variable in table.variables[:len(axes)]:
        role = AXIS_ROLE.get(variable)
        if role is None:
            raise InputError(f"{owner}: table variable {variable} is not supported by the estimator")
        roles.append(role)
    if not axes:
        return np.zeros(1), np.zeros(1), values.reshape(1, 1)
    if len(axes) == 1:
        axis = np.asarray(axes[0], dtype=float)
        if roles[0] == 0:
            return axis, np.zeros(1), values.reshape(-1, 1)
        return np.zeros(1), axis, values.reshape(1, -1)
    first, second = (np.asarray(axis, dtype=float) for axis in axes)
    values = values.reshape(len(first), len(second))
    if roles == [0, 1]:
        return first, second, values
    if roles == [1, 0]:
        return second, first, values.T
    raise InputError(f"{owner}: table has two axes of one kind ({', '.join(table.variables)})")


# Catalog of arcs and pins over the masters that appear

def arc_kind(arc):
    kind = (arc.kind or "combinational").lower()
    if kind.startswith(SETUP_KINDS):
        return "setup"
    if kind.startswith(HOLD_KINDS):
        return "hold"
    if arc.cell_rise is not None or arc.cell_fall is not None:
        return "delay"
    return None


class Catalog:
    """Numbers for (master, arc key) and (master, pin), with their tables and figures at each corner."""

    def __init__(self, libraries):
        self.libraries = libraries
        self.corners = list(libraries)
        self.slot = {}
        self.slot_keys = []
        self.pin_slot = {}
        self.pin_keys = []
        self.banks = {corner: TableBank() for corner in self.corners}
        self._slot_tables = {corner: [] for corner in self.corners}
        self._pin_figures = {corner: [] for corner in self.corners}
        self._arrays = {}
        self._structure = {}

    def cell(self, master):
        for corner in self.corners:
            cell = self.libraries[corner].get(master)
            if cell is not None:
                return cell
        return None

    def structure(self, master):
        """(delay arcs by output pin as [(slot key, related pin)], constraint arcs, clock pins)."""
        found = self._structure.get(master)
        if found is None:
            cell = self.cell(master)
            delay, checks, clocks = {}, [], set()
            if cell is not None:
                for arc in cell.arcs:
                    key = (arc.related_pin, arc.pin, arc.kind, arc.when)
                    kind = arc_kind(arc)
                    if kind == "delay":
                        delay.setdefault(arc.pin, []).append((key, arc.related_pin))
                    elif kind is not None and (arc.rise_constraint is not None or arc.fall_constraint is not None):
                        checks.append((key, arc.related_pin, arc.pin, kind == "setup"))
                clocks = {name for name, pin in cell.pins.items() if pin.is_clock}
            found = self._structure[master] = (delay, checks, clocks)
        return found

    def arc_slot(self, master, key):
        position = self.slot.get((master, key))
        if position is None:
            position = self.slot[(master, key)] = len(self.slot_keys)
            self.slot_keys.append((master, key))
            for corner in self.corners:
                # A master with one view for every corner (a macro) is timed with that view everywhere
                cell = self.libraries[corner].get(master) or self.cell(master)
                ids = [-1] * 6
                if cell is not None:
                    for arc in cell.arcs:
                        if (arc.related_pin, arc.pin, arc.kind, arc.when) == key:
                            owner = f"{master} {arc.related_pin}->{arc.pin}"
                            ids = [self.banks[corner].add(getattr(arc, kind), owner) for kind in TABLE_KINDS]
                            break
                self._slot_tables[corner].append(ids)
        return position

    def master_pin(self, master, pin):
        position = self.pin_slot.get((master, pin))
        if position is None:
            position = self.pin_slot[(master, pin)] = len(self.pin_keys)
            self.pin_keys.append((master, pin))
            for corner in self.corners:
                cell = self.libraries[corner].get(master) or self.cell(master)
                figures = (0.0, math.inf, math.inf)
                if cell is not None and pin in cell.pins:
                    item = cell.pins[pin]
                    figures = (item.capacitance or 0.0,
                               item.max_capacitance if item.max_capacitance is not None else math.inf,
                               item.max_transition if item.max_transition is not None else math.inf)
                self._pin_figures[corner].append(figures)
        return position

    def arrays(self, corner):
        """(table ids by arc slot, pin capacitance, max capacitance, max transition by pin slot)."""
        sizes = (len(self.slot_keys), len(self.pin_keys))
        cached = self._arrays.get(corner)
        if cached is None or cached[0] != sizes:
            tables = np.array(self._slot_tables[corner], dtype=np.int64).reshape(-1, 6)
            figures = np.array(self._pin_figures[corner], dtype=float).reshape(-1, 3)
            cached = self._arrays[corner] = (sizes, tables, figures[:, 0], figures[:, 1], figures[:, 2])
        return cached[1:]


# Moves as records

class Records:
    """The NLDM work of a list of moves, independent of the scene.

    Each move is a swap of an instance's master or the removal of a buffer. The records name the
    arcs whose tables or loads change (own arcs and driver arcs), the arcs that see a new input
    slew (fanout and sibling loads), the setup and hold checks that change, and the pins whose
    limits must be checked. A slew change is kept per move and pin in a slot; records name slots
    by their number within the move, and slot_offset turns that into a global number.
    """

    STAGE_A = ("move", "old", "new", "x", "y", "plus", "minus", "add", "source", "target", "out", "view", "merged")
    STAGE_B = ("move", "slot", "x", "y", "src", "plus", "minus", "view")
    CHECKS = ("move", "old", "new", "clock", "data", "src", "plus", "minus", "setup")
    SLEW = ("move", "pin", "src", "plus", "minus", "new", "old")
    CAP = ("move", "pin", "plus", "minus", "add", "new", "old")

    def __init__(self, catalog, netlist, moves, single_view=frozenset()):
        self.catalog = catalog
        self.netlist = netlist
        self.count = len(moves)
        self.single_view = single_view
        self.stage_a = {name: array("q") for name in self.STAGE_A}
        self.stage_b = {name: array("q") for name in self.STAGE_B}
        self.checks = {name: array("q") for name in self.CHECKS}
        self.capture = {"move": [], "src": [], "net": []}
        self.removal = {name: array("q") for name in ("move", "driver", "input", "output")}
        self.slew = {name: array("q") for name in self.SLEW}
        self.cap = {name: array("q") for name in self.CAP}
        self.fanout = {name: array("q") for name in ("move", "pin", "add")}
        self.merged_pins = array("q")
        self.merged_pointer = array("q", [0])
        self.slot_offset = []
        self._load_templates = {}
        self._driver_templates = {}
        slots = 0
        groups = {}
        for number, move in enumerate(moves):
            groups.setdefault(move.instance, []).append(number)
        for instance, numbers in groups.items():
            neighborhood = None
            for number in numbers:
                move = moves[number]
                self.slot_offset.append((number, slots))
                if move.kind == "remove":
                    slots += self._removal(number, move)
                else:
                    if neighborhood is None:
                        neighborhood = self._neighborhood(instance)
                    slots += self._swap(number, move, neighborhood)
        offsets = [0] * self.count
        for number, offset in self.slot_offset:
            offsets[number] = offset
        self.slot_offset = offsets
        self.slot_count = slots

    def _view(self, master):
        return 1 if master in self.single_view else 0

    # templates by master

    def _load_template(self, master, name):
        """Delay arcs from a load pin, as (arc slot, output pin), and checks on it, as (slot, clock pin, setup)."""
        key = (master, name)
        found = self._load_templates.get(key)
        if found is None:
            catalog = self.catalog
            delay, constraints, _ = catalog.structure(master)
            arcs = [(catalog.arc_slot(master, arc_key), output) for output, items in sorted(delay.items())
                    for arc_key, related in items if related == name]
            checks = [(catalog.arc_slot(master, arc_key), related, setup)
                      for arc_key, related, constrained, setup in constraints if constrained == name]
            found = self._load_templates[key] = (arcs, checks, self._view(master))
        return found

    def _driver_template(self, master, name):
        key = (master, name)
        found = self._driver_templates.get(key)
        if found is None:
            catalog = self.catalog
            delay, _, _ = catalog.structure(master)
            found = self._driver_templates[key] = (
                [(catalog.arc_slot(master, arc_key), related) for arc_key, related in delay.get(name, ())],
                self._view(master))
        return found

    # neighborhood of an instance, shared by its swaps

    def _loads(self, net, skip, src, plus=-1, minus=-1):
        """(stage B, checks, slew) rows for every cell pin on a net that sees the net's new slew."""
        netlist = self.netlist
        index, pin_instance, pin_name, master_of, instance_pins = (netlist.index, netlist.pin_instance,
                                                                    netlist.pin_name, netlist.master,
                                                                    netlist.instance_pins)
        stage_b, checks, slew = [], [], []
        for load in netlist.loads.get(net, ()):
            if load == skip:
                continue
            load_index = index[load]
            slew.append((load_index, src, plus, minus, -1, -1))
            instance = pin_instance[load_index]
            if instance is None:
                continue
            pins = instance_pins[instance]
            arcs, constraints, view = self._load_template(master_of[instance], pin_name[load_index])
            for slot, output in arcs:
                target = pins.get(output)
                if target is not None:
                    stage_b.append((slot, load_index, index[target], src, plus, minus, view))
            for slot, related, setup in constraints:
                clock = pins.get(related)
                if clock is not None:
                    checks.append((slot, slot, index[clock], load_index, src, plus, minus, int(setup)))
        return stage_b, checks, slew

    def _driver_rows(self, driver, out):
        netlist = self.netlist
        index = netlist.index
        driver_index = index[driver]
        instance = netlist.pin_instance[driver_index]
        arcs, view = self._driver_template(netlist.master[instance], netlist.pin_name[driver_index])
        pins = netlist.instance_pins[instance]
        rows = []
        for slot, related in arcs:
            source = pins.get(related)
            if source is not None:
                rows.append((slot, index[source], driver_index, out, view))
        return driver_index, rows

    def _neighborhood(self, instance):
        netlist = self.netlist
        index = netlist.index
        outputs, inputs = [], []
        slot = 0
        for name, path in netlist.outputs(instance):
            net = netlist.pin_net.get(path)
            if net is None:
                continue
            outputs.append((name, index[path], slot, self._loads(net, None, slot)))
            slot += 1
        _, _, clocks = self.catalog.structure(netlist.master[instance])
        for name, path in netlist.inputs(instance):
            net = netlist.pin_net.get(path)
            driver = netlist.cell_driver(net) if net is not None else None
            if driver is None:
                continue
            driver_index, rows = self._driver_rows(driver, slot)
            inputs.append((name, index[path], driver_index, slot, rows, self._loads(net, path, slot),
                           net if name in clocks else None))
            slot += 1
        return outputs, inputs, slot

    def _emit_loads(self, number, rows, offset_plus=None, offset_minus=None):
        stage_b, checks, slew = rows
        b, c, w = self.stage_b, self.checks, self.slew
        for slot, x, y, src, plus, minus, view in stage_b:
            b["move"].append(number)
            b["slot"].append(slot)
            b["x"].append(x)
            b["y"].append(y)
            b["src"].append(src)
            b["plus"].append(plus)
            b["minus"].append(minus)
            b["view"].append(view)
        for old, new, clock, data, src, plus, minus, setup in checks:
            c["move"].append(number)
            c["old"].append(old)
            c["new"].append(new)
            c["clock"].append(clock)
            c["data"].append(data)
            c["src"].append(src)
            c["plus"].append(plus)
            c["minus"].append(minus)
            c["setup"].append(int(setup))
        for pin, src, plus, minus, new, old in slew:
            w["move"].append(number)
            w["pin"].append(pin)
            w["src"].append(src)
            w["plus"].append(plus)
            w["minus"].append(minus)
            w["new"].append(new)
            w["old"].append(old)

    def _a(self, number, old, new, x, y, plus, minus, add, source, target, out, view, merged=-1):
        a = self.stage_a
        a["merged"].append(merged)
        a["move"].append(number)
        a["old"].append(old)
        a["new"].append(new)
        a["x"].append(x)
        a["y"].append(y)
        a["plus"].append(plus)
        a["minus"].append(minus)
        a["add"].append(add)
        a["source"].append(source)
        a["target"].append(target)
        a["out"].append(out)
        a["view"].append(view)

    def _cap(self, number, pin, plus, minus, add, new, old):
        k = self.cap
        k["move"].append(number)
        k["pin"].append(pin)
        k["plus"].append(plus)
        k["minus"].append(minus)
        k["add"].append(add)
        k["new"].append(new)
        k["old"].append(old)

    def _slew(self, number, pin, src, plus, minus, new, old):
        w = self.slew
        w["move"].append(number)
        w["pin"].append(pin)
        w["src"].append(src)
        w["plus"].append(plus)
        w["minus"].append(minus)
        w["new"].append(new)
        w["old"].append(old)

    def _swap(self, number, move, neighborhood):
        catalog, netlist = self.catalog, self.netlist
        index = netlist.index
        old, new = move.old_master, move.new_master
        delay, constraints, _ = catalog.structure(old)
        pins = netlist.instance_pins[move.instance]
        view = self._view(old)
        outputs, inputs, slots = neighborhood

        # own arcs, outputs and their loads
        for name, target, slot, rows in outputs:
            for key, related in delay.get(name, ()):
                source = pins.get(related)
                if source is None:
                    continue
                source = index[source]
                self._a(number, catalog.arc_slot(old, key), catalog.arc_slot(new, key), source, target, -1, -1, -1,
                        source, target, slot, view)
            new_pin, old_pin = catalog.master_pin(new, name), catalog.master_pin(old, name)
            self._slew(number, target, slot, -1, -1, new_pin, old_pin)
            self._cap(number, target, -1, -1, -1, new_pin, old_pin)
            self._emit_loads(number, rows)

        # own checks
        c = self.checks
        for key, related, constrained, setup in constraints:
            clock, data = pins.get(related), pins.get(constrained)
            if clock is None or data is None:
                continue
            c["move"].append(number)
            c["old"].append(catalog.arc_slot(old, key))
            c["new"].append(catalog.arc_slot(new, key))
            c["clock"].append(index[clock])
            c["data"].append(index[data])
            c["src"].append(-1)
            c["plus"].append(-1)
            c["minus"].append(-1)
            c["setup"].append(int(setup))

        # drivers of the inputs see the new pin capacitance
        for name, path_index, driver_index, slot, rows, loads, clock_net in inputs:
            plus, minus = catalog.master_pin(new, name), catalog.master_pin(old, name)
            for arc_slot, source, target, out, driver_view in rows:
                self._a(number, arc_slot, arc_slot, source, target, plus, minus, -1, source, target, out, driver_view)
            self._slew(number, driver_index, slot, -1, -1, -1, -1)
            self._cap(number, driver_index, plus, minus, -1, -1, -1)
            self._emit_loads(number, loads)
            self._slew(number, path_index, slot, -1, -1, plus, minus)
            if clock_net is not None:
                self.capture["move"].append(number)
                self.capture["src"].append(slot)
                self.capture["net"].append(clock_net)
        return slots

    def _removal(self, number, move):
        catalog, netlist = self.catalog, self.netlist
        index = netlist.index
        instance = move.instance
        (input_name, input_pin), = netlist.inputs(instance)
        (_, output_pin), = netlist.outputs(instance)
        input_net, output_net = netlist.pin_net[input_pin], netlist.pin_net[output_pin]
        driver = netlist.cell_driver(input_net)
        removal = self.removal
        removal["move"].append(number)
        removal["driver"].append(index[driver])
        removal["input"].append(index[input_pin])
        removal["output"].append(index[output_pin])
        minus = catalog.master_pin(move.old_master, input_name)
        # The pins that join the driver's net, for the lightest the merged net can be
        merged = len(self.merged_pointer) - 1
        for load in netlist.loads.get(output_net, ()):
            load_instance = netlist.pin_instance[index[load]]
            if load_instance is not None:
                self.merged_pins.append(catalog.master_pin(netlist.master[load_instance],
                                                           netlist.pin_name[index[load]]))
        self.merged_pointer.append(len(self.merged_pins))
        driver_index, rows = self._driver_rows(driver, 0)
        for arc_slot, source, target, out, view in rows:
            self._a(number, arc_slot, arc_slot, source, target, -1, minus, index[output_pin], source, target, out,
                    view, merged)
        self._slew(number, driver_index, 0, -1, -1, -1, -1)
        self._cap(number, driver_index, -1, minus, index[output_pin], -1, -1)
        self._emit_loads(number, self._loads(input_net, input_pin, 0))
        self._emit_loads(number, self._loads(output_net, None, 0, plus=driver_index, minus=index[output_pin]))
        self.fanout["move"].append(number)
        self.fanout["pin"].append(driver_index)
        self.fanout["add"].append(index[output_pin])
        return 1


# Effects at one scene

@dataclass
class Effects:
    """What each move does at one scene.

    Arc changes are grouped by move (arc_pointer), with the raw worst-case change of max and min
    delay; setup_loss and hold_loss are the parts that cost setup or hold slack. Shifts move an
    endpoint's required time (a changed setup or hold time, or a changed capture clock). limit
    holds the first broken electrical limit of each move (0 for none, then slew, capacitance,
    fanout) with the pin and the excess.
    """
    arc_pointer: np.ndarray
    arcs: np.ndarray
    delay_max: np.ndarray
    delay_min: np.ndarray
    setup_loss: np.ndarray
    hold_loss: np.ndarray
    shift_pointer: np.ndarray
    shift_pins: np.ndarray
    setup_shift: np.ndarray
    hold_shift: np.ndarray
    limit: np.ndarray
    limit_pin: np.ndarray
    limit_excess: np.ndarray

    def move_arcs(self, move):
        low, high = self.arc_pointer[move], self.arc_pointer[move + 1]
        return self.arcs[low:high], self.setup_loss[low:high], self.hold_loss[low:high]

    def move_shifts(self, move):
        low, high = self.shift_pointer[move], self.shift_pointer[move + 1]
        return self.shift_pins[low:high], self.setup_shift[low:high], self.hold_shift[low:high]


def _array(column, dtype=np.int64):
    if isinstance(column, array) and dtype == np.int64:
        return np.frombuffer(column, dtype=np.int64).copy() if len(column) else np.zeros(0, dtype=np.int64)
    return np.array(column, dtype=dtype)


def _values(graph, pins, figure):
    pins = np.asarray(pins, dtype=np.int64)
    return np.where(pins >= 0, figure[np.maximum(pins, 0)], 0.0)


def _delta_extreme(first, second, function):
    both = np.stack([first, second])
    with np.errstate(invalid="ignore"):
        result = function.reduce(both, axis=0)
    return np.nan_to_num(result, nan=0.0)


def evaluate(records, graph, derate, derate_single_view, capture_endpoints, memo=None):
    """Effects of every move at one scene (graph holds the scene's slews, loads and arcs).

    capture_endpoints maps a clock net to the endpoints of the instances it clocks. A memo dictionary
    kept over the scenes of one set of records lets scenes of one corner share their lookups.
    """
    catalog = records.catalog
    tables, pin_cap, pin_max_cap, pin_max_slew = catalog.arrays(graph.corner)
    bank = catalog.banks[graph.corner]
    memo = {} if memo is None else memo

    def lookup(site, ids, x, y):
        return bank.lookup_shared(memo, (graph.corner, site), ids, x, y)
    slew = np.nan_to_num(graph.slew, nan=0.0)
    cap = np.nan_to_num(graph.cap, nan=0.0)
    late = np.array([1.0 + derate, 1.0 + derate_single_view])
    early = np.array([1.0 - derate, 1.0 - derate_single_view])
    count = records.count
    slots = max(records.slot_count, 1)
    slot_offset = np.array(records.slot_offset, dtype=np.int64)

    entries_move, entries_arc, entries_max, entries_min = [], [], [], []

    # own and driver arcs
    a = {name: _array(values) for name, values in records.stage_a.items()}
    a["out"] = a["out"] + slot_offset[a["move"]]
    slew_high = np.full(slots, -np.inf)
    slew_low = np.full(slots, np.inf)
    delay_high = np.full(slots, -np.inf)
    delay_low = np.full(slots, np.inf)
    driver_slower = np.full(count, np.inf)
    if len(a["move"]):
        x = slew[a["x"]]
        y = cap[a["y"]]
        added = (np.where(a["plus"] >= 0, pin_cap[np.maximum(a["plus"], 0)], 0.0)
                 - np.where(a["minus"] >= 0, pin_cap[np.maximum(a["minus"], 0)], 0.0)
                 + _values(graph, a["add"], cap))
        y_new = np.maximum(y + added, 0.0)
        old, new = tables[a["old"]], tables[a["new"]]
        ids = np.concatenate([old[:, kind] for kind in range(4)] + [new[:, kind] for kind in range(4)])
        xs = np.tile(x, 8)
        ys = np.concatenate([np.tile(y, 4), np.tile(y_new, 4)])
        found = lookup("own", ids, xs, ys).reshape(8, -1)
        change = found[4:] - found[:4]
        delay_max = _delta_extreme(change[0], change[1], np.fmax) * late[a["view"]]
        delay_min = _delta_extreme(change[0], change[1], np.fmin) * early[a["view"]]
        slew_min = _delta_extreme(change[2], change[3], np.fmin)

        # A removed buffer's two nets become one whose wire is estimated afresh. The heaviest it can be
        # is both old nets; for hold it is taken as the driver's old wire with only the moved pins added.
        merged = np.flatnonzero(a["merged"] >= 0)
        if len(merged):
            pointer = np.frombuffer(records.merged_pointer, dtype=np.int64)
            pins = np.frombuffer(records.merged_pins, dtype=np.int64) if len(records.merged_pins) else \
                np.zeros(0, dtype=np.int64)
            sums = np.concatenate(([0.0], np.cumsum(pin_cap[pins]))) if len(pins) else np.zeros(1)
            number = a["merged"][merged]
            moved_pins = sums[pointer[number + 1]] - sums[pointer[number]]
            light = np.maximum(y[merged] + added[merged] - cap[a["add"][merged]] + moved_pins, 0.0)
            heavy_ids = new[merged]
            found_light = lookup("merged", np.concatenate([heavy_ids[:, kind] for kind in range(4)]),
                                 np.tile(x[merged], 4), np.tile(light, 4)).reshape(4, -1)
            light_change = found_light - found[:4][:, merged]
            delay_min[merged] = np.minimum(delay_min[merged], _delta_extreme(light_change[0], light_change[1], np.fmin)
                                           * early[a["view"][merged]])
            slew_min[merged] = np.minimum(slew_min[merged], _delta_extreme(light_change[2], light_change[3], np.fmin))

            # The least the driver slows on the lightest merged net, for the removal's hold credit. The timing
            # file gives the late slew alone and the early slew can be anything below it, so the change is
            # also looked up at zero input slew and the smaller one counts.
            at_zero = lookup("merged early", np.concatenate([heavy_ids[:, 0], heavy_ids[:, 1]] * 2),
                             np.zeros(4 * len(merged)),
                             np.concatenate([np.tile(y[merged], 2), np.tile(light, 2)])).reshape(4, -1)
            zero_slew = (_delta_extreme(at_zero[2] - at_zero[0], at_zero[3] - at_zero[1], np.fmin)
                         * early[a["view"][merged]])
            np.minimum.at(driver_slower, a["move"][merged], np.minimum(delay_min[merged], zero_slew))
        np.maximum.at(slew_high, a["out"], _delta_extreme(change[2], change[3], np.fmax))
        np.minimum.at(slew_low, a["out"], slew_min)
        np.maximum.at(delay_high, a["out"], delay_max)
        np.minimum.at(delay_low, a["out"], delay_min)
        entries_move.append(a["move"])
        entries_arc.append(_arc_ids(graph, a["source"], a["target"]))
        entries_max.append(delay_max)
        entries_min.append(delay_min)
    slew_high = np.where(np.isfinite(slew_high), slew_high, 0.0)
    slew_low = np.where(np.isfinite(slew_low), slew_low, 0.0)
    delay_high = np.where(np.isfinite(delay_high), delay_high, 0.0)
    delay_low = np.where(np.isfinite(delay_low), delay_low, 0.0)

    # loads that see a new slew
    b = {name: _array(values) for name, values in records.stage_b.items()}
    b["src"] = b["src"] + slot_offset[b["move"]]
    if len(b["move"]):
        x = slew[b["x"]]
        y = cap[b["y"]]
        offset = _values(graph, b["plus"], slew) - _values(graph, b["minus"], slew)
        x_high = np.maximum(x + offset + slew_high[b["src"]], 0.0)
        x_low = np.maximum(x + offset + slew_low[b["src"]], 0.0)
        ids = tables[b["slot"]]
        slews = np.concatenate([x, x, x_high, x_high, x_low, x_low])
        loads = np.tile(y, 6)
        found = lookup("load delay", np.concatenate([ids[:, 0], ids[:, 1]] * 3), slews, loads).reshape(6, -1)
        high = [found[2] - found[0], found[3] - found[1]]
        low = [found[4] - found[0], found[5] - found[1]]
        delay_max = np.maximum(_delta_extreme(*high, np.fmax), _delta_extreme(*low, np.fmax)) * late[b["view"]]
        delay_min = np.minimum(_delta_extreme(*high, np.fmin), _delta_extreme(*low, np.fmin)) * early[b["view"]]
        entries_move.append(b["move"])
        entries_arc.append(_arc_ids(graph, b["x"], b["y"]))
        entries_max.append(delay_max)
        entries_min.append(delay_min)

        # The load's own output slew changes too, and so does every delay one stage further on. That
        # stage is charged on the net arcs leaving the load's output, at this arc's slew sensitivity.
        turned = lookup("load slew", np.concatenate([ids[:, 2], ids[:, 3]] * 3), slews, loads).reshape(6, -1)
        slew_up = np.maximum(_delta_extreme(turned[2] - turned[0], turned[3] - turned[1], np.fmax),
                             _delta_extreme(turned[4] - turned[0], turned[5] - turned[1], np.fmax))
        slew_down = np.minimum(_delta_extreme(turned[2] - turned[0], turned[3] - turned[1], np.fmin),
                               _delta_extreme(turned[4] - turned[0], turned[5] - turned[1], np.fmin))
        sensitivity = np.maximum(_slope(found[2:4], found[0:2], x_high - x), _slope(found[4:6], found[0:2], x_low - x))
        second_max = sensitivity * np.maximum(slew_up, 0.0) * late[b["view"]]
        second_min = sensitivity * np.minimum(slew_down, 0.0) * early[b["view"]]
        moves, arcs, second_max, second_min = _next_stage(graph, b["move"], b["y"], second_max, second_min)
        entries_move.append(moves)
        entries_arc.append(arcs)
        entries_max.append(second_max)
        entries_min.append(second_min)

    # removed buffers: their stage goes, and for hold the driver's slower early arc pays back part of it
    r = {name: _array(values) for name, values in records.removal.items()}
    if len(r["move"]):
        first = _arc_ids(graph, r["driver"], r["input"])
        second = _arc_ids(graph, r["input"], r["output"])
        gone_max = _arc_values(graph.arc_max, first) + _arc_values(graph.arc_max, second)
        own_min = _arc_values(graph.arc_min, second)
        gone_min = _arc_values(graph.arc_min, first) + own_min
        slower = driver_slower[r["move"]]
        credit = np.clip(np.where(np.isfinite(slower), slower, 0.0), 0.0, np.maximum(own_min, 0.0))
        entries_move.append(r["move"])
        entries_arc.append(second)
        entries_max.append(-gone_max)
        entries_min.append(credit - gone_min)

    arc_pointer, arcs, delay_max, delay_min = _group_arcs(count, entries_move, entries_arc, entries_max, entries_min)

    # setup and hold times, and capture clocks
    shift_move, shift_pin, shift_setup, shift_hold = [], [], [], []
    c = {name: _array(values) for name, values in records.checks.items()}
    c["src"] = np.where(c["src"] >= 0, c["src"] + slot_offset[c["move"]], -1)
    if len(c["move"]):
        x = slew[c["clock"]]
        y = slew[c["data"]]
        offset = _values(graph, c["plus"], slew) - _values(graph, c["minus"], slew)
        has_source = c["src"] >= 0
        source = np.maximum(c["src"], 0)
        y_high = np.maximum(y + np.where(has_source, offset + slew_high[source], 0.0), 0.0)
        y_low = np.maximum(y + np.where(has_source, offset + slew_low[source], 0.0), 0.0)
        old, new = tables[c["old"]], tables[c["new"]]
        found = lookup("check", np.concatenate([old[:, 4], old[:, 5], new[:, 4], new[:, 5], new[:, 4], new[:, 5]]),
                            np.tile(x, 6), np.concatenate([y, y, y_high, y_high, y_low, y_low])).reshape(6, -1)
        worst = np.maximum(_delta_extreme(found[2] - found[0], found[3] - found[1], np.fmax),
                           _delta_extreme(found[4] - found[0], found[5] - found[1], np.fmax))
        worst = np.maximum(worst, 0.0)
        setup = _array(c["setup"], bool)
        shift_move.append(c["move"])
        shift_pin.append(c["data"])
        shift_setup.append(np.where(setup, worst, 0.0))
        shift_hold.append(np.where(setup, 0.0, worst))
    d = records.capture
    if d["move"]:
        moves, pins, sources = [], [], []
        for move, src, net in zip(d["move"], d["src"], d["net"]):
            for endpoint in capture_endpoints.get(net, ()):
                moves.append(move)
                pins.append(endpoint)
                sources.append(src + records.slot_offset[move])
        if moves:
            sources = _array(sources)
            shift_move.append(_array(moves))
            shift_pin.append(_array(pins))
            shift_setup.append(np.maximum(-delay_low[sources], 0.0))
            shift_hold.append(np.maximum(delay_high[sources], 0.0))
    shift_pointer, shift_pins, setup_shift, hold_shift = _group_shifts(count, shift_move, shift_pin, shift_setup,
                                                                       shift_hold)

    limit, limit_pin, limit_excess = _limits(records, graph, count, slew_high, pin_cap, pin_max_cap, pin_max_slew,
                                             slot_offset)
    return Effects(arc_pointer, arcs, delay_max, delay_min, np.maximum(delay_max, 0.0), np.maximum(-delay_min, 0.0),
                   shift_pointer, shift_pins, setup_shift, hold_shift, limit, limit_pin, limit_excess)


def _slope(after, before, step):
    """Largest change of delay per ps of input slew over rise and fall, zero where the slew did not move."""
    change = _delta_extreme(after[0] - before[0], after[1] - before[1], np.fmax)
    with np.errstate(invalid="ignore", divide="ignore"):
        slope = np.where(np.abs(step) > 1e-9, np.abs(change / np.where(np.abs(step) > 1e-9, step, 1.0)), 0.0)
    return slope


def _next_stage(graph, moves, pins, late, early):
    """Spread a per (move, pin) change over the arcs leaving each pin."""
    keep = (late > 0) | (early < 0)
    moves, pins, late, early = moves[keep], pins[keep], late[keep], early[keep]
    if len(moves) == 0:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, np.zeros(0), np.zeros(0)
    order = np.lexsort((pins, moves))
    moves, pins, late, early = moves[order], pins[order], late[order], early[order]
    heads = np.flatnonzero(np.concatenate(([True], (np.diff(moves) != 0) | (np.diff(pins) != 0))))
    late = np.maximum.reduceat(late, heads)
    early = np.minimum.reduceat(early, heads)
    moves, pins = moves[heads], pins[heads]
    counts = graph.fanout_pointer[pins + 1] - graph.fanout_pointer[pins]
    arcs = graph.fanout_arcs[_ranges(graph.fanout_pointer, pins)]
    return np.repeat(moves, counts), arcs, np.repeat(late, counts), np.repeat(early, counts)


def _arc_ids(graph, sources, targets):
    return graph.arc_index(sources, targets)


def _arc_values(figure, arcs):
    return np.where(arcs >= 0, figure[np.maximum(arcs, 0)], 0.0)


def _group_arcs(count, moves, arcs, delay_max, delay_min):
    if moves:
        moves, arcs = np.concatenate(moves), np.concatenate(arcs)
        delay_max, delay_min = np.concatenate(delay_max), np.concatenate(delay_min)
    else:
        moves = arcs = np.zeros(0, dtype=np.int64)
        delay_max = delay_min = np.zeros(0)
    keep = arcs >= 0
    moves, arcs, delay_max, delay_min = moves[keep], arcs[keep], delay_max[keep], delay_min[keep]
    order = np.lexsort((arcs, moves))
    moves, arcs, delay_max, delay_min = moves[order], arcs[order], delay_max[order], delay_min[order]
    if len(moves):
        start = np.concatenate(([True], (np.diff(moves) != 0) | (np.diff(arcs) != 0)))
        heads = np.flatnonzero(start)
        delay_max = np.maximum.reduceat(delay_max, heads)
        delay_min = np.minimum.reduceat(delay_min, heads)
        moves, arcs = moves[heads], arcs[heads]
    pointer = np.zeros(count + 1, dtype=np.int64)
    np.cumsum(np.bincount(moves, minlength=count), out=pointer[1:])
    return pointer, arcs, delay_max, delay_min


def _group_shifts(count, moves, pins, setup, hold):
    if moves:
        moves, pins = np.concatenate(moves), np.concatenate(pins)
        setup, hold = np.concatenate(setup), np.concatenate(hold)
    else:
        moves = pins = np.zeros(0, dtype=np.int64)
        setup = hold = np.zeros(0)
    keep = (setup > 0) | (hold > 0)
    moves, pins, setup, hold = moves[keep], pins[keep], setup[keep], hold[keep]
    order = np.lexsort((pins, moves))
    moves, pins, setup, hold = moves[order], pins[order], setup[order], hold[order]
    if len(moves):
        start = np.concatenate(([True], (np.diff(moves) != 0) | (np.diff(pins) != 0)))
        heads = np.flatnonzero(start)
        setup = np.add.reduceat(setup, heads)
        hold = np.add.reduceat(hold, heads)
        moves, pins = moves[heads], pins[heads]
    pointer = np.zeros(count + 1, dtype=np.int64)
    np.cumsum(np.bincount(moves, minlength=count), out=pointer[1:])
    return pointer, pins, setup, hold


def _new_limit(worker, old_library, new_library):
    # A limit that equals the old master's own Liberty limit came from it, so the new master's replaces it
    worker = np.where(np.isnan(worker), np.inf, worker)
    known = np.isfinite(old_library) & np.isfinite(worker)
    gap = np.abs(np.where(known, worker, 0.0) - np.where(known, old_library, 0.0))
    from_library = known & (gap <= LIMIT_TOLERANCE * np.maximum(1.0, np.abs(np.where(known, old_library, 0.0))))
    return np.where(from_library, new_library, np.minimum(worker, new_library))


def _violations(new, old, limit):
    limit = np.where(np.isnan(limit), np.inf, limit)
    allowed = np.where(old > limit, old, limit)
    excess = new - allowed
    return np.where(excess > LIMIT_TOLERANCE * np.maximum(1.0, np.abs(allowed)), excess, 0.0)


def _limits(records, graph, count, slew_high, pin_cap, pin_max_cap, pin_max_slew, offset):
    worst = np.zeros((4, count))
    worst_pin = np.full((4, count), -1, dtype=np.int64)

    def note(kind, moves, pins, excess):
        hit = excess > 0
        moves, pins, excess = moves[hit], pins[hit], excess[hit]
        order = np.lexsort((pins, -excess))
        for move, pin, value in zip(moves[order].tolist(), pins[order].tolist(), excess[order].tolist()):
            if worst[kind, move] == 0:
                worst[kind, move] = value
                worst_pin[kind, move] = pin

    s = {name: _array(values) for name, values in records.slew.items()}
    if len(s["move"]):
        s["src"] = s["src"] + offset[s["move"]]
        old = np.nan_to_num(graph.slew[s["pin"]], nan=0.0)
        new = old + slew_high[s["src"]] + _values(graph, s["plus"], graph.slew) - _values(graph, s["minus"],
                                                                                          graph.slew)
        limit = graph.slew_limit[s["pin"]]
        override = s["new"] >= 0
        limit = np.where(override, _new_limit(limit, pin_max_slew[np.maximum(s["old"], 0)],
                                              pin_max_slew[np.maximum(s["new"], 0)]), limit)
        note(1, s["move"], s["pin"], _violations(new, old, limit))
    k = {name: _array(values) for name, values in records.cap.items()}
    if len(k["move"]):
        old = np.nan_to_num(graph.cap[k["pin"]], nan=0.0)
        new = (old + np.where(k["plus"] >= 0, pin_cap[np.maximum(k["plus"], 0)], 0.0)
               - np.where(k["minus"] >= 0, pin_cap[np.maximum(k["minus"], 0)], 0.0)
               + _values(graph, k["add"], np.nan_to_num(graph.cap, nan=0.0)))
        limit = graph.cap_limit[k["pin"]]
        override = k["new"] >= 0
        limit = np.where(override, _new_limit(limit, pin_max_cap[np.maximum(k["old"], 0)],
                                              pin_max_cap[np.maximum(k["new"], 0)]), limit)
        note(2, k["move"], k["pin"], _violations(new, old, limit))
    f = {name: _array(values) for name, values in records.fanout.items()}
    if len(f["move"]):
        fanout = np.nan_to_num(graph.fanout, nan=0.0)
        old = fanout[f["pin"]]
        new = old - 1 + fanout[f["add"]]
        note(3, f["move"], f["pin"], _violations(new, old, graph.fanout_limit[f["pin"]]))

    limit = np.zeros(count, dtype=np.int64)
    limit_pin = np.full(count, -1, dtype=np.int64)
    excess = np.zeros(count)
    for kind in (3, 2, 1):
        hit = worst[kind] > 0
        limit[hit] = kind
        limit_pin[hit] = worst_pin[kind][hit]
        excess[hit] = worst[kind][hit]
    return limit, limit_pin, excess
