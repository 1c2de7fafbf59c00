"""Candidates, ranking, batch admission, trimming and repairs of the leakage recovery."""

from __future__ import annotations

import fnmatch
import math
from dataclasses import dataclass, field

import numpy as np

from .activity import figures as activity_figures
from .activity import pin_duties, read_activity, resolve
from .changelist import Edit
from .estimate import ELECTRICAL_REASONS, Catalog, Records, evaluate
from .report import make_row
from .timing import BIG, Batch, Floors, Netlist, SceneGraph, pin_columns

DECISIONS = ("flavor_up", "downsize", "remove")
KIND_ORDER = {kind: position for position, kind in enumerate(("flavor_up", "downsize", "remove", "flavor_down",
                                                               "upsize"))}
EXCLUDED_CLASSES = ("BLOCK", "PAD", "RING", "COVER", "ENDCAP", "WELLTAP", "SPACER", "ANTENNACELL", "TIEHIGH",
                    "TIELOW", "TIE")

# Multipliers. An endpoint's weight follows exp(-room / CRITICAL_PS) at its worst scene, and grows each
# round it stays critical. Fan-in arcs share a pin's weight by how close they come to its arrival,
# with SHARE_PS as the scale.
CRITICAL_PS = 20.0
SHARE_PS = 5.0
WEIGHT_FLOOR = 0.01
WEIGHT_EPSILON = 1e-6
SLACK_TOLERANCE = 0.01
# A batch taken back in full can leave a scene's WNS a print step (0.0001 ps) off its start value
SCENE_ROUNDING = 0.001
# The estimate follows a slew change two stages on. A slew change travels farther, fading, and moves
# endpoints by a few hundredths of a ps, so the check after a batch lets an endpoint lose this much
# beyond its level, never going below zero from above it.
ESTIMATE_TOLERANCE = 0.1
# A geometric edit reverted after routing for several failures reports the first of these
_NO_DUTY = object()
REVERT_REASONS = ("max_slew", "max_capacitance", "max_fanout", "no_slack", "hold_margin")


@dataclass
class Settings:
    scenes: list
    typical_corner: str
    timer: float = 1.0
    route: float = 10.0
    macro: float = 10.0
    hold: float = 5.0
    setup_keep: float = 0.0
    merged_limit: float = 0.0
    derate_cell: float = 0.05
    derate_single_view: float = 0.10
    dont_touch: tuple = ()
    fill: tuple = ()
    tap: tuple = ()
    dont_use: tuple = ()
    fast_corners: tuple = ()
    activity: str | None = None

    @classmethod
    def from_config(cls, config):
        def name(item):
            return getattr(item, "name", item)

        scenes = [(f"{name(mode)}_{name(corner)}", name(corner)) for mode, corner in config.scenes]
        return cls(scenes=scenes, typical_corner=name(config.typical_corner), timer=config.margins.timer,
                   route=config.margins.route, macro=config.margins.macro, hold=config.margins.hold,
                   setup_keep=config.margins.setup_keep, merged_limit=config.margins.merged_limit,
                   derate_cell=config.derate.cell,
                   derate_single_view=config.derate.single_view, dont_touch=tuple(config.cells.dont_touch),
                   fill=tuple(config.cells.fill), tap=tuple(config.cells.tap),
                   dont_use=tuple(config.cells.dont_use),
                   fast_corners=tuple(name(corner) for corner in config.corners if corner.role == "fast"),
                   activity=getattr(getattr(config, "power", None), "activity", None))


@dataclass(eq=False)
class Move:
    instance: str
    kind: str
    old_master: str
    new_master: str | None
    saved_nw: float
    score: float = 0.0
    loss: dict = field(default_factory=dict)
    nets: tuple = ()
    changed_drivers: tuple = ()
    removed: object = None
    moved_duty: dict = field(default_factory=dict)
    number: int | None = None
    input_drivers: tuple = ()

    @property
    def geometric(self):
        return self.kind in ("downsize", "remove", "upsize")

    def edit(self):
        if self.kind == "remove":
            return Edit("remove", self.instance)
        return Edit("swap", self.instance, self.new_master)

    def revert_edit(self):
        if self.kind == "remove":
            removed = self.removed
            return Edit("restore", self.instance, removed.master, removed.x_dbu, removed.y_dbu, removed.orient,
                        removed.input_net, removed.output_net, tuple(removed.loads))
        return Edit("swap", self.instance, self.old_master)


@dataclass
class Broken:
    scene: str
    pin: str
    check: str
    value: float
    required: float
    edited: bool = False
    scene_limit: bool = False

    @property
    def shortfall(self):
        return self.required - self.value if self.check in ("setup", "hold") else self.value - self.required


@dataclass
class Repair:
    flavor: list
    reverts: list
    unresolved: list
    reasons: dict = field(default_factory=dict)


class _Margins:
    def __init__(self, timer, macro):
        self.timer = timer
        self.macro = macro


class Engine:
    """Decides the moves of a pass and keeps the netlist the workers hold in step with them."""

    def __init__(self, design, libraries, families, settings, single_view=(), sdc_names=()):
        self.netlist = Netlist(design)
        self.libraries = libraries
        self.families = families
        self.settings = settings
        self.single_view = frozenset(single_view)
        self.sdc_names = frozenset(sdc_names)
        self.catalog = Catalog(libraries)
        self.typical = libraries[settings.typical_corner]
        self.start_master = dict(self.netlist.master)
        self.history = {}
        self.pending = []
        self.reason = {}
        self.blocked = set()
        self.merged_nets = set()
        self.floors = None
        self.start_figures = {}
        self.scene_allowance = {}
        self.graphs = {}
        self.taint = {}
        self.setup_growth = None
        self.hold_growth = None
        self._target_cache = {}
        self._batch_moves = []
        self._batch_effects = {}
        self._trimmed = {}
        self._round = 0
        self.counts = {}
        self._refused = {}
        self._touched_at = {}
        self._routed = False
        self._kept_reasons = set()
        self.hold_cells = frozenset()
        self.exclusion = {name: self._exclusion(name) for name in self.netlist.instances()}

        self.activity_figures = None
        self.pin_duty = self._known_duties()
        self._moved_duty = {}
        self._state_leakage = {}

    # Snapshot

    def snapshot(self, timings):
        """Fix the floors from the start timing of every scene (step 3)."""
        self.floors = Floors(self.netlist, timings, self.settings.setup_keep, self.settings.hold)
        self.start_figures = {scene: {"setup_wns": timing.wns, "setup_tns": timing.tns}
                              for scene, timing in sorted(timings.items())}
        count = len(self.netlist)
        self.setup_growth = np.ones(count)
        self.hold_growth = np.ones(count)
        self.hold_cells = self._hold_cells(timings)

    def _hold_cells(self, timings):
        """Data-path buffers whose own early delay exceeds the hold slack above floor at their output, at a
        scene of a fast corner in the start timing."""
        netlist = self.netlist
        names, inputs, outputs = [], [], []
        for name in netlist.instances():
            if not self._is_buffer(netlist.master[name]):
                continue
            pins_in, pins_out = netlist.inputs(name), netlist.outputs(name)
            if len(pins_in) != 1 or len(pins_out) != 1:
                continue
            if netlist.pin_net.get(pins_out[0][1]) in netlist.clock_nets:
                continue
            names.append(name)
            inputs.append(netlist.index[pins_in[0][1]])
            outputs.append(netlist.index[pins_out[0][1]])
        if not names:
            return frozenset()

        found = np.zeros(len(names), dtype=bool)
        margins = _Margins(self.settings.timer, self.settings.macro)
        macro = self._macro_pins()
        for scene, corner in self.settings.scenes:
            if corner not in self.settings.fast_corners:
                continue
            graph = SceneGraph(netlist, timings[scene], self.floors, margins, macro)
            above = _hold_above_floor(graph)
            arcs = graph.arc_index(inputs, outputs)
            delay = np.where(arcs >= 0, graph.arc_min[np.maximum(arcs, 0)], -np.inf)
            found |= above[outputs] < delay
        return frozenset(name for name, held in zip(names, found.tolist()) if held)

    def _known_duties(self):
        """Share of time high of the pins whose duty is known: those the workload's activity file gives, the
        pins on clock nets, and outputs whose inputs all have known duties."""
        if not self.settings.activity:
            return pin_duties(self.netlist, self.typical)
        activity = read_activity(self.settings.activity)
        resolved = resolve(activity, self.netlist)
        duty = pin_duties(self.netlist, self.typical, resolved.duties)
        self.activity_figures = activity_figures(activity, resolved, self.netlist, self.typical, duty)
        return duty

    def leakage(self, master, name=None, start=False):
        """Leakage in nW at the typical corner of the master, or of the master on instance name.

        On an instance whose state pins all have known duties, the states are weighted as the judge
        weights them. Elsewhere it is the master's Liberty figure. With start, the pins keep the duties
        they had before any removal moved them to another net.
        """
        cell = self.typical.get(master) if master else None
        if cell is None:
            return 0.0
        if name is None or not cell.leakage_states:
            return cell.leakage
        pins = self.netlist.instance_pins.get(name, {})
        duty = {pin: self._duty(pins.get(pin), start) for pin in cell.state_pins}
        key = (master, tuple(sorted(duty.items())))
        found = self._state_leakage.get(key)
        if found is None:
            found = cell.leakage if None in duty.values() else cell.state_leakage(duty)
            self._state_leakage[key] = found
        return found

    def _duty(self, path, start=False):
        if not start and path in self._moved_duty:
            return self._moved_duty[path]
        return self.pin_duty.get(path)

    # Candidates

    def _exclusion(self, name):
        netlist = self.netlist
        master = netlist.master[name]
        if netlist.dont_touch[name] or any(fnmatch.fnmatchcase(name, glob) for glob in self.settings.dont_touch):
            return "dont_touch"
        if netlist.status[name] in ("FIXED", "FIRM", "LOCKED"):
            return "dont_touch"
        lef_class = netlist.lef_class[name]
        cell = self.typical.get(master)
        if (cell is None or getattr(cell, "is_macro", False) or cell.is_tie
                or any(word in lef_class.split() for word in EXCLUDED_CLASSES)
                or any(fnmatch.fnmatchcase(master, glob) for glob in self.settings.fill + self.settings.tap)):
            return "excluded_class"
        if any(netlist.pin_net.get(path) in netlist.clock_nets for _, path in netlist.outputs(name)):
            return "clock_network"
        family = self.families.family_of(master)
        if family is None or len(family.members) < 2:
            return "excluded_class"
        return None

    def _is_buffer(self, master):
        cell = self.typical.get(master)
        return cell is not None and cell.is_buffer

    def _removal_block(self, name):
        """Why a buffer may not be removed, or None."""
        netlist = self.netlist
        nets = [netlist.pin_net.get(path) for _, path in netlist.inputs(name) + netlist.outputs(name)]
        if any(net in netlist.port_nets for net in nets):
            return "port_buffer"
        pins = [path for _, path in netlist.inputs(name) + netlist.outputs(name)]
        if name in self.sdc_names or any(pin in self.sdc_names for pin in pins) or \
                any(net in self.sdc_names for net in nets):
            return "sdc_reference"
        if len(netlist.inputs(name)) != 1 or len(netlist.outputs(name)) != 1 or None in nets:
            return "excluded_class"
        if netlist.cell_driver(nets[0]) is None:
            return "excluded_class"
        if nets[0] in self.merged_nets or nets[1] in self.merged_nets:
            return "merged"
        return None

    def _known_everywhere(self, master):
        return all(master in library for library in self.libraries.values())

    def moves_of(self, name, kinds=DECISIONS):
        """The moves an instance can take now, and the reason when it has none."""
        netlist = self.netlist
        if name not in netlist.master:
            return [], None
        excluded = self.exclusion.get(name)
        if excluded:
            return [], excluded
        master = netlist.master[name]
        slower, smaller = self._targets(master)
        leak = self.leakage(master, name)
        found = []
        if "flavor_up" in kinds and slower:
            found.append(Move(name, "flavor_up", master, slower, leak - self.leakage(slower, name)))
        if "downsize" in kinds and smaller:
            found.append(Move(name, "downsize", master, smaller, leak - self.leakage(smaller, name)))
        reason = "no_smaller_member"
        if "remove" in kinds and self._is_buffer(master):
            block = self._removal_block(name)
            if block is None and leak > 0:
                found.append(Move(name, "remove", master, None, leak))
            elif block in ("port_buffer", "sdc_reference"):
                reason = block
        found = [move for move in found if (name, move.kind, move.new_master) not in self.blocked]
        return found, (None if found else reason)

    def _targets(self, master):
        """The next flavor toward lower leakage and the next smaller allowed drive, each if it saves leakage."""
        found = self._target_cache.get(master)
        if found is None:
            family = self.families.family_of(master)
            leak = self.leakage(master)
            slower = family.slower_flavor(master)
            if not (slower and self._allowed(slower) and self.leakage(slower) < leak):
                slower = None
            area = self.typical[master].area
            smaller = [member for member in family.smaller(master)
                       if self._allowed(member) and self.typical[member].area <= area]
            smaller = smaller[-1] if smaller and self.leakage(smaller[-1]) < leak else None
            found = self._target_cache[master] = (slower, smaller)
        return found

    def _allowed(self, master):
        cell = self.typical.get(master)
        if cell is None or cell.dont_use or not self._known_everywhere(master):
            return False
        return not any(fnmatch.fnmatchcase(master, glob) for glob in self.settings.dont_use)

    def _touched(self, move):
        """The nets a move touches, and the drivers of its input nets (whose loads it changes)."""
        netlist = self.netlist
        pins = netlist.instance_pins[move.instance]
        nets = sorted({netlist.pin_net[path] for path in pins.values() if netlist.pin_net.get(path)})
        drivers = []
        for _, path in netlist.inputs(move.instance):
            net = netlist.pin_net.get(path)
            if net is not None and netlist.driver.get(net):
                drivers.append(netlist.driver[net])
        move.input_drivers = tuple(sorted(drivers))
        changed = move.input_drivers if move.kind in ("downsize", "remove", "upsize") else ()
        return tuple(nets), changed

    # Scene graphs

    def _macro_pins(self):
        netlist = self.netlist
        return frozenset(netlist.index[path] for name, master in netlist.master.items() if master in self.single_view
                         for path in netlist.instance_pins[name].values())

    def build_graphs(self, timings):
        margins = _Margins(self.settings.timer, self.settings.macro)
        macro = self._macro_pins()
        return {scene: SceneGraph(self.netlist, timings[scene], self.floors, margins, macro)
                for scene, _ in self.settings.scenes}

    def _capture_map(self, graph):
        """Clock net -> endpoints of the instances it clocks."""
        netlist = self.netlist
        found = {}
        endpoints = np.flatnonzero(np.isfinite(graph.endpoint_setup) | np.isfinite(graph.endpoint_hold))
        for pin in endpoints.tolist():
            instance = netlist.pin_instance[pin]
            if instance is None or instance not in netlist.master:
                continue
            _, _, clocks = self.catalog.structure(netlist.master[instance])
            for clock in sorted(clocks):
                path = netlist.instance_pins[instance].get(clock)
                net = netlist.pin_net.get(path) if path else None
                if net is not None:
                    found.setdefault(net, []).append(pin)
        return found

    def _update_multipliers(self, graphs):
        count = len(self.netlist)
        setup_room = np.full(count, np.inf)
        hold_room = np.full(count, np.inf)
        for graph in graphs.values():
            setup_room = np.fmin(setup_room, graph.setup.endpoint_room)
            hold_room = np.fmin(hold_room, graph.hold.endpoint_room)
        weights = []
        for room, growth in ((setup_room, self.setup_growth), (hold_room, self.hold_growth)):
            critical = np.where(np.isfinite(room), np.exp(-np.maximum(room, 0.0) / CRITICAL_PS), 0.0)
            growth *= 1.0 + critical
            weights.append(np.where(np.isfinite(room), WEIGHT_FLOOR + growth * critical, 0.0))
        return weights

    # Decision rounds

    def plan_round(self, timings, kinds=DECISIONS, route=True, survey=False):
        """Choose a batch of moves that fits every floor at every scene, and apply it to the netlist.

        route=False is the final flavor round after routing, without the router margin. survey=True
        returns every evaluated move with the reason it fails on its own (None if it fits alone), and
        admits nothing.
        """
        if self.floors is None:
            raise RuntimeError("snapshot() must come first")
        self._round += 1
        graphs = self.graphs = self.build_graphs(timings)
        route_margin = self.settings.route if route else 0.0
        rooms = self._output_rooms(graphs)

        moves, reasons, candidates = [], {}, 0
        for name in self.netlist.instances():
            found, reason = self.moves_of(name, kinds)
            candidates += len(found)
            moves.extend(move for move in found if not self._still_refused(move, rooms, route))
            if reason is not None and name not in self.reason:
                reasons[name] = reason
        self.counts = {"candidates": candidates, "still_refused": candidates - len(moves), "evaluated": len(moves),
                       "admitted": 0}
        for move in moves:
            move.nets, move.changed_drivers = self._touched(move)
        for name, reason in reasons.items():
            self.reason.setdefault(name, (reason, None, None))
        self._batch_moves, self._batch_effects, self._trimmed = [], {}, {}
        if not moves:
            return []

        records = Records(self.catalog, self.netlist, moves, self.single_view)
        effects, memo = {}, {}
        for scene, corner in self.settings.scenes:
            graph = graphs[scene]
            effects[scene] = evaluate(records, graph, self.settings.derate_cell, self.settings.derate_single_view,
                                      self._capture_map(graph), memo)

        setup_weight, hold_weight = self._update_multipliers(graphs)
        count = len(moves)
        geometric = np.array([move.geometric for move in moves])
        weighted = np.zeros(count)
        failure = [None] * count
        for scene, _ in self.settings.scenes:
            graph, effect = graphs[scene], effects[scene]
            owner = np.repeat(np.arange(count), np.diff(effect.arc_pointer))
            shift_owner = np.repeat(np.arange(count), np.diff(effect.shift_pointer))
            tainted_setup, tainted_hold = self.taint.get(scene, (set(), set())) if route else (set(), set())
            setup_flow = graph.setup.flow(np.where(np.isfinite(graph.setup.endpoint_room), setup_weight, 0.0),
                                          SHARE_PS)
            hold_flow = graph.hold.flow(np.where(np.isfinite(graph.hold.endpoint_room), hold_weight, 0.0),
                                        SHARE_PS)
            cost = np.bincount(owner, weights=setup_flow[effect.arcs] * effect.setup_loss
                               + hold_flow[effect.arcs] * effect.hold_loss, minlength=count)
            cost += np.bincount(shift_owner, weights=setup_weight[effect.shift_pins] * effect.setup_shift
                                + hold_weight[effect.shift_pins] * effect.hold_shift, minlength=count)
            weighted = np.maximum(weighted, cost)

            # alone, every move must fit its own arcs at this scene
            for check, loss, shift, tainted, label in (
                    (graph.setup, effect.setup_loss, effect.setup_shift, tainted_setup, "setup"),
                    (graph.hold, effect.hold_loss, effect.hold_shift, tainted_hold, "hold")):
                target = graph.arc_target[effect.arcs]
                margin = np.where(geometric[owner] | _member(target, tainted), route_margin, 0.0)
                excess = loss - (check.arc_rooms(effect.arcs) - margin)
                self._note_failures(failure, owner, excess, loss, effect.arcs, graph.arc_target, scene, label)
                shift_margin = np.where(geometric[shift_owner] | _member(effect.shift_pins, tainted), route_margin,
                                        0.0)
                excess = shift - (check.room[effect.shift_pins] - shift_margin)
                self._note_failures(failure, shift_owner, excess, shift, None, effect.shift_pins, scene, label)
            for move in np.flatnonzero(effect.limit > 0).tolist():
                if failure[move] is None or failure[move][0] not in ELECTRICAL_REASONS.values():
                    failure[move] = (ELECTRICAL_REASONS[int(effect.limit[move])], scene,
                                     float(effect.limit_excess[move]), int(effect.limit_pin[move]))

        losses = {}
        for scene, _ in self.settings.scenes:
            effect = effects[scene]
            owner = np.repeat(np.arange(count), np.diff(effect.arc_pointer))
            shift_owner = np.repeat(np.arange(count), np.diff(effect.shift_pointer))
            setup = (np.bincount(owner, weights=effect.setup_loss, minlength=count)
                     + np.bincount(shift_owner, weights=effect.setup_shift, minlength=count))
            hold = (np.bincount(owner, weights=effect.hold_loss, minlength=count)
                    + np.bincount(shift_owner, weights=effect.hold_shift, minlength=count))
            losses[scene] = (setup.tolist(), hold.tolist())
        for number, move in enumerate(moves):
            # Rounded, so that moves equal but for float noise in the weights fall back on the instance name
            move.score = float(f"{move.saved_nw / max(weighted[number], WEIGHT_EPSILON):.9g}")
            move.loss = {scene: (setup[number], hold[number]) for scene, (setup, hold) in losses.items()}

        if survey:
            return [(move, failure[number]) for number, move in enumerate(moves)]
        for number, move in enumerate(moves):
            move.number = number
        chosen = self._admit(moves, failure, effects, graphs, route_margin if route else 0.0, route)
        self._batch_moves = list(chosen)
        self._batch_effects = effects
        self._trimmed = {}
        self._note_refusals(moves, failure, chosen)
        for number, move in enumerate(moves):
            if failure[number] is not None and len(failure[number]) == 4:
                self._refused[(move.instance, move.kind, move.new_master)] = (self._round, route,
                                                                             self._room_of(move.instance, rooms))
        for move in chosen:
            self._apply(move)
        self.counts["admitted"] = len(chosen)
        return sorted(chosen, key=lambda move: move.instance)

    def _output_rooms(self, graphs):
        setup = np.min([graph.setup.room for graph in graphs.values()], axis=0)
        hold = np.min([graph.hold.room for graph in graphs.values()], axis=0)
        return setup, hold

    def _room_of(self, name, rooms):
        pins = [self.netlist.index[path] for _, path in self.netlist.outputs(name)]
        if not pins:
            return (BIG, BIG)
        return float(rooms[0][pins].min()), float(rooms[1][pins].min())

    def _still_refused(self, move, rooms, route):
        """A move refused on its own stays refused while nothing on its nets has changed since, the room
        at its outputs has not grown and the margins are the same."""
        earlier = self._refused.get((move.instance, move.kind, move.new_master))
        if earlier is None:
            return False
        when, earlier_route, (setup, hold) = earlier
        if earlier_route != route or self._touched_at.get(move.instance, 0) >= when:
            return False
        now_setup, now_hold = self._room_of(move.instance, rooms)
        return now_setup <= setup + SLACK_TOLERANCE and now_hold <= hold + SLACK_TOLERANCE

    def _touch(self, name):
        """Note that an instance and every instance on its nets changed in this round."""
        netlist = self.netlist
        self._touched_at[name] = self._round
        for path in netlist.instance_pins.get(name, {}).values():
            net = netlist.pin_net.get(path)
            if net is None:
                continue
            for pin in [netlist.driver.get(net)] + list(netlist.loads.get(net, ())):
                if pin is not None:
                    other = netlist.pin_instance[netlist.index[pin]]
                    if other is not None:
                        self._touched_at[other] = self._round

    @staticmethod
    def _note_failures(failure, owner, excess, loss, arcs, pins_of, scene, label):
        bad = np.flatnonzero((excess > 1e-9) & (loss > 0))
        for position in bad.tolist():
            move = owner[position]
            pin = int(pins_of[arcs[position]]) if arcs is not None else int(pins_of[position])
            reason = "no_slack" if label == "setup" else "hold_margin"
            current = failure[move]
            if current is None or (current[0] in ("no_slack", "hold_margin") and excess[position] > current[2]):
                failure[move] = (reason, scene, float(excess[position]), pin)

    def _batch(self, graphs, route_margin, tainted):
        scenes = [scene for scene, _ in self.settings.scenes]
        columns = {}
        for number, scene in enumerate(scenes):
            setup, hold = tainted.get(scene, (set(), set()))
            columns[2 * number] = setup
            columns[2 * number + 1] = hold
        return Batch([graphs[scene] for scene in scenes], route_margin, columns)

    def _move_arrays(self, batch, effects, count):
        """Every move's arcs (union numbers) with the added delay per column, and its endpoint shifts."""
        scenes = [scene for scene, _ in self.settings.scenes]
        moves, arcs, columns, values = [], [], [], []
        shift_moves, shift_pins, shift_columns, shift_values = [], [], [], []
        for number, scene in enumerate(scenes):
            effect = effects[scene]
            owner = np.repeat(np.arange(count), np.diff(effect.arc_pointer))
            union = batch.union_arcs(number, effect.arcs)
            for side, loss in enumerate((effect.setup_loss, effect.hold_loss)):
                moves.append(owner)
                arcs.append(union)
                columns.append(np.full(len(owner), 2 * number + side))
                values.append(loss)
            owner = np.repeat(np.arange(count), np.diff(effect.shift_pointer))
            for side, shift in enumerate((effect.setup_shift, effect.hold_shift)):
                shift_moves.append(owner)
                shift_pins.append(effect.shift_pins)
                shift_columns.append(np.full(len(owner), 2 * number + side))
                shift_values.append(shift)
        arc_table = _dense(count, len(batch.arc_source), batch.columns, moves, arcs, columns, values)
        shift_table = _dense(count, batch.count, batch.columns, shift_moves, shift_pins, shift_columns, shift_values)
        totals = _path_totals(count, batch, moves, arcs, columns, values, shift_moves, shift_columns, shift_values)
        return arc_table, shift_table, totals

    def _admit(self, moves, failure, effects, graphs, route_margin, route):
        order = sorted((number for number in range(len(moves)) if failure[number] is None),
                       key=lambda number: (-moves[number].score, moves[number].instance,
                                           KIND_ORDER[moves[number].kind]))
        scenes = [scene for scene, _ in self.settings.scenes]
        batch = self._batch(graphs, route_margin, self.taint if route else {})
        arc_table, shift_table, totals = self._move_arrays(batch, effects, len(moves))
        locked = set()
        chosen = []
        for number in order:
            move = moves[number]
            if locked.intersection(move.nets) or move.instance in locked:
                continue
            arcs, delta = arc_table(number)
            pins, shift = shift_table(number)
            broken = batch.test(arcs, delta, pins, shift, move.geometric, totals[number])
            if broken is not None:
                column, pin, shortfall = broken
                reason = "no_slack" if column % 2 == 0 else "hold_margin"
                failure[number] = (reason, scenes[column // 2], shortfall, pin, "batch")
                continue
            batch.commit(arcs, delta, pins, shift, move.geometric, totals[number])
            locked.update(move.nets)
            locked.add(move.instance)
            chosen.append(move)

        if route:
            batch.flush()
            for number, scene in enumerate(scenes):
                old_setup, old_hold = self.taint.get(scene, (set(), set()))
                self.taint[scene] = (old_setup | batch.tainted_endpoints(2 * number),
                                     old_hold | batch.tainted_endpoints(2 * number + 1))
        return chosen

    def _note_refusals(self, moves, failure, chosen):
        taken = {move.instance for move in chosen}
        by_instance = {}
        for number, move in enumerate(moves):
            by_instance.setdefault(move.instance, []).append(failure[number])
        for name, failures in by_instance.items():
            if name in taken or name in self._kept_reasons:
                continue
            known = [item for item in failures if item is not None]
            if not known:
                continue
            reasons = {item[0] for item in known}
            if len(known) == len(failures) and len(reasons) == 1:
                reason = known[0][0]
                worst = max(known, key=lambda item: item[2])
            else:
                timing = [item for item in known if item[0] in ("no_slack", "hold_margin")]
                if not timing:
                    continue
                setup = [item for item in timing if item[0] == "no_slack"]
                worst = max(setup or timing, key=lambda item: item[2])
                reason = worst[0]
            self.reason[name] = (reason, worst[1], worst[3])

    def _apply(self, move):
        netlist = self.netlist
        self._touch(move.instance)
        if move.kind == "remove":
            (input_name, _), = netlist.inputs(move.instance)
            (output_name, _), = netlist.outputs(move.instance)
            move.removed = netlist.remove(move.instance, input_name, output_name)
            self.merged_nets.add(move.removed.input_net)

            # loads of a removed buffer see its input net's duty
            input_duty = self._duty(move.removed.input_pin)
            move.moved_duty = {load: self._moved_duty.get(load, _NO_DUTY) for load in move.removed.loads}
            for load in move.removed.loads:
                self._moved_duty[load] = input_duty
        else:
            netlist.swap(move.instance, move.new_master)
        self.history.setdefault(move.instance, []).append(move)
        self.pending.append(move)
        self.reason.pop(move.instance, None)
        self._kept_reasons.discard(move.instance)

    def _undo(self, move):
        netlist = self.netlist
        if move.kind == "remove":
            netlist.restore(move.removed)
            for load, duty in move.moved_duty.items():
                if duty is _NO_DUTY:
                    self._moved_duty.pop(load, None)
                else:
                    self._moved_duty[load] = duty
        else:
            netlist.swap(move.instance, move.old_master)
        self._touch(move.instance)
        self.history[move.instance].remove(move)
        if move in self.pending:
            self.pending.remove(move)

    # Trimming

    def find_broken(self, timings, reference=None):
        """Endpoints and pins that a batch pushed under their floors or limits, after the workers applied it.

        A floor counts with the timer margin, the macro margin where it applies, and the router margin
        where a geometric edit of the batch reached the endpoint, but an endpoint already under that
        level at the plan need only not get worse.
        """
        reference = reference or self.graphs
        netlist, settings = self.netlist, self.settings
        merged = self._unrouted_merged_pins()
        broken = []
        for scene, _ in settings.scenes:
            timing, graph = timings[scene], reference[scene]
            tainted_setup, tainted_hold = self.taint.get(scene, (set(), set()))
            for path in sorted(timing.endpoints):
                setup, hold, _ = timing.endpoints[path]
                pin = netlist.index.get(path)
                if pin is None:
                    continue
                macro = settings.macro if graph.macro_pins[pin] else 0.0
                for check, value, floor, before, tainted in (
                        ("setup", setup, self.floors.setup[scene][pin], graph.endpoint_setup[pin], tainted_setup),
                        ("hold", hold, self.floors.hold[scene][pin], graph.endpoint_hold[pin], tainted_hold)):
                    if not math.isfinite(value) or not math.isfinite(floor):
                        continue
                    level = floor + settings.timer + macro + (settings.route if pin in tainted else 0.0)
                    required = _required(before, level)
                    if value < required - SLACK_TOLERANCE:
                        broken.append(Broken(scene, path, check, value, required))
            # A scene's setup WNS and TNS hold without the estimate tolerance, since bar 2 has none.
            if self.start_figures:
                named = {item.pin for item in broken if item.scene == scene and item.check == "setup"}
                broken += [item for item in self.scene_failures({scene: timing}, self.start_figures,
                                                                self.scene_allowance, scenes=[scene],
                                                                mark_edited=False)
                           if item.pin not in named]
            columns, present = pin_columns(netlist, timing)
            for check, row, limit_row, before, before_limit in (
                    ("max_slew", 6, 7, graph.slew, graph.slew_limit),
                    ("max_capacitance", 8, 9, graph.cap, graph.cap_limit),
                    ("max_fanout", 10, 11, graph.fanout, graph.fanout_limit)):
                value, limit = columns[row], columns[limit_row]
                if check != "max_fanout" and merged.any():
                    # A merged net is timed on an estimate until it is routed, so its pins keep a margin
                    # below their slew and capacitance limits.
                    keep = np.where(merged, 1.0 - settings.merged_limit, 1.0)
                    limit, before_limit = limit * keep, before_limit * keep
                with np.errstate(invalid="ignore"):
                    over = present & np.isfinite(value) & ~np.isnan(limit) & (value > limit)
                    # A pin already over its limit at the reference may stay there but not get worse. The
                    # reference limit decides that, since a swap can bring a master with a tighter limit.
                    was_over = np.isfinite(before) & ~np.isnan(before_limit) & (before > before_limit)
                    allowed = np.where(was_over, np.maximum(before, limit), limit)
                    over &= value > allowed + 1e-6 * np.maximum(1.0, np.abs(allowed))
                for pin in np.flatnonzero(over).tolist():
                    broken.append(Broken(scene, netlist.paths[pin], check, float(value[pin]), float(allowed[pin])))
        return broken

    def _unrouted_merged_pins(self):
        """Mask of the pins on nets that a removal since the last routing round merged, where
        margins.merged_limit applies (all False without that margin)."""
        netlist = self.netlist
        mask = np.zeros(len(netlist), dtype=bool)
        if self.settings.merged_limit <= 0.0:
            return mask
        for move in self.pending:
            if move.kind != "remove" or move.removed is None or move.instance in netlist.master:
                continue
            net = move.removed.input_net
            for path in [netlist.driver.get(net)] + list(netlist.loads.get(net, ())):
                pin = netlist.index.get(path) if path else None
                if pin is not None:
                    mask[pin] = True
        return mask

    def _associations(self, moves, every_driver=False):
        """Pin index -> moves whose edit reaches the pin's fan-out cone: own pins and the drivers of the
        nets the edit changes, or with every_driver the drivers of every input net (a flavor step
        changes a pin capacitance too)."""
        netlist = self.netlist
        found = {}
        for move in moves:
            pins = set()
            if move.instance in netlist.master:
                pins.update(netlist.index[path] for path in netlist.instance_pins[move.instance].values())
            pins.update(netlist.index[path] for path in move.changed_drivers)
            if every_driver:
                pins.update(netlist.index[path] for path in move.input_drivers)
            for pin in pins:
                found.setdefault(pin, []).append(move)
        return found

    def _cone(self, graph, path):
        netlist = self.netlist
        pin = netlist.index[path]
        start = {pin}
        instance = netlist.pin_instance[pin]
        if instance is not None and instance in netlist.master:
            _, _, clocks = self.catalog.structure(netlist.master[instance])
            for clock in clocks:
                clock_path = netlist.instance_pins[instance].get(clock)
                if clock_path:
                    start.add(netlist.index[clock_path])
        return graph.fanin_cone(start)

    def associated(self, graph, path, moves, table=None):
        """Moves that reach an endpoint: an edited cell in its data or clock cone, or an edit that changed
        a net whose driver is in the cone."""
        if table is None:
            table = self._associations(moves)
        found = {}
        for pin in self._cone(graph, path):
            for move in table.get(pin, ()):
                found[id(move)] = move
        return sorted(found.values(), key=lambda move: (move.instance, KIND_ORDER[move.kind]))

    def _net_moves(self, path, moves):
        netlist = self.netlist
        net = netlist.pin_net.get(path)
        instances = set()
        if netlist.pin_instance[netlist.index[path]] is not None:
            instances.add(netlist.pin_instance[netlist.index[path]])
        if net is not None:
            for pin in [netlist.driver.get(net)] + list(netlist.loads.get(net, ())):
                if pin is not None and netlist.pin_instance[netlist.index[pin]] is not None:
                    instances.add(netlist.pin_instance[netlist.index[pin]])
        drivers = {netlist.driver.get(net)} if net else set()
        return [move for move in moves if move.instance in instances or drivers.intersection(move.changed_drivers)]

    def trim(self, broken, timings):
        """Choose the reverts that should clear the broken endpoints and pins, undo them in the netlist,
        and return them. The workers apply them, time again, and find_broken says whether to repeat.

        Moves of the last batch are reverted before older ones, because the older ones were clean
        before it. An endpoint gets at most three trims in a round (see _pick), and only moves with an
        estimated loss in the broken check are taken back, unless there are none. A pin over a limit
        takes back the batch's moves on its net, or every move on its net if the batch has none there.
        """
        netlist = self.netlist
        latest = {}
        for move in self.pending:
            latest[move.instance] = move
        candidates = sorted(latest.values(), key=lambda move: move.instance)
        current = {id(move) for move in self._batch_moves}
        graphs = {}
        chosen = {}

        def graph_of(scene):
            if scene not in graphs:
                graphs[scene] = SceneGraph(netlist, timings[scene], self.floors, _Margins(self.settings.timer,
                                                                                          self.settings.macro),
                                           self._macro_pins())
            return graphs[scene]

        table = self._associations(candidates, every_driver=True)
        order = sorted(broken, key=lambda item: (-item.shortfall, item.scene, item.pin, item.check))
        for item in order:
            remaining = [move for move in candidates if id(move) not in chosen]
            key = (item.scene, item.pin, item.check)
            if item.check in ("setup", "hold"):
                graph = graph_of(item.scene)
                linked = self.associated(graph, item.pin, remaining, table)
                recent = [move for move in linked if id(move) in current]
                linked = recent or linked
                side = 0 if item.check == "setup" else 1
                reason = "no_slack" if item.check == "setup" else "hold_margin"
                # Taking back a move that only slowed paths would make a hold break worse
                losing = [move for move in linked if move.loss.get(item.scene, (0.0, 0.0))[side] > 0.0]
                picked = self._pick(losing or linked, item, side, graph, self._trimmed.get(key, 0), current)
            else:
                linked = self._net_moves(item.pin, remaining)
                picked = [move for move in linked if id(move) in current] or linked
                reason = item.check
            self._trimmed[key] = self._trimmed.get(key, 0) + 1
            for move in picked:
                chosen[id(move)] = (move, reason, item.scene, item.pin)

        reverts = []
        for move, reason, scene, pin in sorted(chosen.values(), key=lambda entry: entry[0].instance):
            self._undo(move)
            self.blocked.add((move.instance, move.kind, move.new_master))
            self.reason[move.instance] = (reason, scene, netlist.index.get(pin))
            reverts.append(move)
        return reverts

    def _pick(self, linked, item, side, graph, attempt, current=frozenset()):
        """Reverts for one broken endpoint, by how often it was trimmed in this round.

        1. The moves with the largest estimated loss on the paths that now break the endpoint, until
           their losses cover the shortfall.
        2. Every move with a pin on a trace of those paths back through pins whose slew or arrival
           moved since the plan, since a loss can enter through a slew change the estimate does not
           follow.
        3. Every move given. The caller passes the batch's moves while the batch has any left.

        A trim that finds nothing takes the next one's set.
        """
        if not linked:
            return []
        netlist = self.netlist
        endpoint = netlist.index[item.pin]
        on_path = self._breaking_paths(graph, endpoint, item, side)
        plan = self.graphs.get(item.scene) if self.graphs else None

        # Largest estimated losses
        if attempt == 0:
            charged = []
            effect = self._batch_effects.get(item.scene)
            for move in linked:
                charge = 0.0
                # Only the batch's moves are charged, because an older move keeps the number it had
                # in its own round and would read another move's arcs here.
                if effect is not None and plan is not None and id(move) in current \
                        and move.number is not None and move.number < len(effect.arc_pointer) - 1:
                    arcs, setup_loss, hold_loss = effect.move_arcs(move.number)
                    loss = setup_loss if side == 0 else hold_loss
                    charge = float(loss[on_path[plan.arc_target[arcs]]].sum())
                    pins, setup_shift, hold_shift = effect.move_shifts(move.number)
                    shift = setup_shift if side == 0 else hold_shift
                    charge += float(shift[pins == endpoint].sum())
                charged.append((charge, move))
            charged.sort(key=lambda entry: (-entry[0], entry[1].instance))
            picked, total = [], 0.0
            for charge, move in charged:
                if total >= item.shortfall or charge <= 0:
                    break
                picked.append(move)
                total += charge
            if picked:
                return picked

        # Moves on the trace of moved pins
        if attempt <= 1 and plan is not None:
            arrival_now, arrival_then = (graph.arr_max, plan.arr_max) if side == 0 else (graph.arr_min, plan.arr_min)
            with np.errstate(invalid="ignore"):
                moved = (np.abs(np.nan_to_num(graph.slew - plan.slew)) > 1e-3) | \
                    (np.abs(np.nan_to_num(arrival_now - arrival_then)) > 1e-3)
            reached = graph.fanin_cone_where(np.flatnonzero(on_path).tolist(), moved)
            mark = np.zeros(len(netlist), dtype=bool)
            mark[list(reached)] = True
            traced = []
            for move in linked:
                pins = [netlist.index[path] for path in move.input_drivers]
                if move.instance in netlist.master:
                    for _, path in netlist.inputs(move.instance) + netlist.outputs(move.instance):
                        pins.append(netlist.index[path])
                        net = netlist.pin_net.get(path)
                        pins.extend(netlist.index[load] for load in netlist.loads.get(net, ()) if net)
                if mark[pins].any():
                    traced.append(move)
            if traced:
                return sorted(traced, key=lambda move: (move.instance, KIND_ORDER[move.kind]))

        # Everything associated
        return sorted(linked, key=lambda move: (move.instance, KIND_ORDER[move.kind]))

    @staticmethod
    def _breaking_paths(graph, endpoint, item, side):
        """Pins with a path into this endpoint that now falls under its required level."""
        check = graph.setup if side == 0 else graph.hold
        base = np.full(graph.count, BIG)
        base[endpoint] = check.arrival[endpoint] + item.value - item.required
        required = check.backward_from(base)
        on_path = (check.arrival > -BIG / 2) & (required - check.arrival < SLACK_TOLERANCE)
        on_path[endpoint] = True
        return on_path

    # Routing rounds

    def routing_edits(self):
        """The net edits since the last routing round, by instance, for the change list and the router."""
        edits = []
        start = {}
        for move in self.pending:
            start.setdefault(move.instance, move.old_master)
        for name in sorted(start):
            current = self.netlist.master.get(name)
            if current is None:
                edits.append(Edit("remove", name))
            elif current != start[name]:
                edits.append(Edit("swap", name, current))
        return edits

    def mark_routed(self):
        self.pending = []
        self.taint = {}
        self._refused = {}
        self._routed = True

    def revert(self, moves, reason="reroute_failed", reasons=None):
        """Undo moves after routing (for a second routing round) and return their edits.

        reasons gives the report's reason by instance where it is not reason. Once the pass has routed,
        a revert's reason stays in the report even if a later flavor move of the cell is refused,
        because the revert is what left the cell alone.
        """
        reasons = reasons or {}
        edits = []
        for move in sorted(moves, key=lambda move: move.instance, reverse=True):
            self._undo(move)
            self.blocked.add((move.instance, move.kind, move.new_master))
            self.reason[move.instance] = (reasons.get(move.instance, reason), None, None)
            if self._routed:
                self._kept_reasons.add(move.instance)
            edits.append(move.revert_edit())
        return sorted(edits, key=lambda edit: edit.instance)

    def moves_on(self, instances):
        return [move for name in sorted(set(instances)) for move in reversed(self.history.get(name, []))]

    def mark_reason(self, instances, reason):
        for name in instances:
            self.reason[name] = (reason, None, None)

    # Post-route check and repair

    def post_route_check(self, timings, spread=None):
        """Endpoints under their floors after routing, each marked edited or not.

        An edited endpoint (an edit in its data or clock cone, or an edit that changed a net whose
        driver is in the cone) keeps its floor with the timer margin, less the scene's measured
        null-edit spread in setup. An unedited one may lose the scene's null-edit spread (or the
        router margin without a measured one) in setup and must keep hold slack of at least zero.

        The macro and router margins hold moves back from estimates. After routing the workers time
        the extracted layout with the judge's derates, single-view derate included, so only the timer
        margin between them and the judge remains.
        """
        settings = self.settings
        graphs = self.graphs = self.build_graphs(timings)
        edited_moves = [move for moves in self.history.values() for move in moves]
        table = self._associations(edited_moves)
        broken = []
        for scene, _ in settings.scenes:
            graph, timing = graphs[scene], timings[scene]
            allowance = 0.0 if spread is None else spread.get(scene, 0.0)
            for path in sorted(timing.endpoints):
                setup, hold, _ = timing.endpoints[path]
                pin = self.netlist.index[path]
                start_setup, start_hold = self.floors.start_setup[scene][pin], self.floors.start_hold[scene][pin]
                setup_level = self.floors.setup[scene][pin] + settings.timer
                hold_level = self.floors.hold[scene][pin] + settings.timer
                setup_required = _required(start_setup, setup_level)
                hold_required = _required(start_hold, hold_level)
                checks = []
                if math.isfinite(setup) and math.isfinite(setup_required) and setup < setup_required - SLACK_TOLERANCE:
                    checks.append(("setup", setup, setup_required))
                if math.isfinite(hold) and math.isfinite(hold_required) and hold < hold_required - SLACK_TOLERANCE:
                    checks.append(("hold", hold, hold_required))
                if not checks:
                    continue
                edited = bool(self.associated(graph, path, edited_moves, table))
                # An endpoint below zero at the start gets no allowance, and one at or above zero never
                # goes below it.
                allowed = allowance if start_setup >= 0.0 else 0.0
                for check, value, required in checks:
                    if not edited:
                        required = (min(setup_required, self.floors.setup[scene][pin] - allowed)
                                    if check == "setup" else min(required, 0.0))
                        if check == "setup" and start_setup >= 0.0:
                            required = max(required, 0.0)
                        if value >= required - SLACK_TOLERANCE:
                            continue
                    elif check == "setup" and allowed > 0.0:
                        # rerouting alone moves an edited endpoint as much as an unedited one
                        required = max(setup_required - allowed, 0.0)
                        if value >= required - SLACK_TOLERANCE:
                            continue
                    broken.append(Broken(scene, path, check, value, required, edited))
        return broken

    def scene_failures(self, timings, start_figures, allowance, graphs=None, scenes=None, mark_edited=True):
        """Setup endpoints behind a scene whose WNS or TNS fell under the start's less its allowance.

        allowance maps a scene to (WNS, TNS) in ps. A WNS loss names every endpoint under the scene's
        limit; a TNS loss names every endpoint below zero that is worse than at the start.
        """
        found = {}
        edited_moves = table = None
        for scene in scenes if scenes is not None else [scene for scene, _ in self.settings.scenes]:
            timing, start = timings[scene], start_figures[scene]
            allow_wns, allow_tns = allowance.get(scene, (0.0, 0.0))
            wns_limit = start["setup_wns"] - allow_wns - SCENE_ROUNDING
            tns_limit = start["setup_tns"] - allow_tns - SCENE_ROUNDING
            wns_low = math.isfinite(timing.wns) and math.isfinite(wns_limit) and timing.wns < wns_limit
            tns_low = math.isfinite(timing.tns) and math.isfinite(tns_limit) and timing.tns < tns_limit
            if not (wns_low or tns_low):
                continue
            for path in sorted(timing.endpoints):
                setup = timing.endpoints[path][0]
                pin = self.netlist.index.get(path)
                if pin is None or not math.isfinite(setup):
                    continue
                start_setup = self.floors.start_setup[scene][pin]
                required = None
                if wns_low and setup < wns_limit:
                    required = wns_limit
                if tns_low and setup < 0.0 and math.isfinite(start_setup) and setup < start_setup:
                    required = start_setup if required is None else max(required, start_setup)
                if required is None:
                    continue
                edited = False
                if mark_edited:
                    if table is None:
                        graphs = graphs if graphs is not None else self.build_graphs(timings)
                        edited_moves = [move for moves in self.history.values() for move in moves]
                        table = self._associations(edited_moves)
                    edited = bool(self.associated(graphs[scene], path, edited_moves, table))
                found[(scene, path)] = Broken(scene, path, "setup", setup, required, edited, scene_limit=True)
        return [found[key] for key in sorted(found)]

    def repair(self, broken, timings=None, flavor_only=frozenset()):
        """Repairs without routing for endpoints under their floors after routing.

        An edited endpoint first gets the start flavor back on the edited cells of its worst path, then
        faster flavors there; if the estimate says that is not enough, its geometric edits are reverted.
        An unedited endpoint is repaired by flavor alone, a faster one for setup and a slower one for hold.
        A pin over a limit gets the geometric edits on its net reverted, or where its net holds flavor
        edits alone, the start flavors of those cells back. reasons gives each revert's report reason.
        Items whose (scene, pin, check) is in flavor_only get flavor repairs alone and are never charged a
        revert or counted unresolved.
        """
        graphs = self.graphs if timings is None else self.build_graphs(timings)
        netlist = self.netlist
        proposals = {}
        reverts = {}
        reasons = {}
        unresolved = []

        def charge(move, reason):
            reverts[id(move)] = move
            held = reasons.get(move.instance)
            if held is None or REVERT_REASONS.index(reason) < REVERT_REASONS.index(held):
                reasons[move.instance] = reason

        wanted = []
        edited_moves = [move for moves in self.history.values() for move in moves]
        table = self._associations(edited_moves)
        limits = []
        for item in sorted(broken, key=lambda entry: (-entry.shortfall, entry.scene, entry.pin, entry.check)):
            if item.check not in ("setup", "hold"):
                limits.append(item)
                continue
            graph = graphs[item.scene]
            check = graph.setup if item.check == "setup" else graph.hold
            endpoint = netlist.index[item.pin]
            path_pins = graph.worst_path(endpoint, check)
            on_path = []
            for pin in path_pins:
                name = netlist.pin_instance[pin]
                if name is not None and name in netlist.master and name not in on_path \
                        and netlist.pin_direction[pin] in ("output", "inout"):
                    on_path.append(name)
            # Start flavors back first on an edited endpoint, then faster flavors on its path as for an
            # unedited one. Routing moves wires that no edit touched, so a loss after routing is often not
            # the edits' doing, and a geometric revert costs another routing round.
            if item.check == "setup":
                tiers = [True, False] if item.edited else [False]
            else:
                tiers = [None]
            # a repair already proposed for another endpoint counts here too where it lies on this path
            shared = [proposals[name] for name in on_path if name in proposals]
            taken = self._gains(shared, item, graph, set(path_pins))
            total = sum(gain for _, gain in taken)
            for restore_only in tiers:
                if total >= item.shortfall:
                    break
                candidates = []
                for name in on_path:
                    if name in proposals:
                        continue
                    move = self._slower(name) if restore_only is None else self._faster(name, restore_only)
                    if move is not None:
                        candidates.append(move)
                for move, gain in self._gains(candidates, item, graph, set(path_pins)):
                    if total >= item.shortfall:
                        break
                    proposals[move.instance] = move
                    taken.append((move, gain))
                    total += gain
                if total >= item.shortfall:
                    break
            wanted.append((item, graph, taken))

        # Limits on nets without a geometric edit
        latest = [move for move in edited_moves if move is self.history.get(move.instance, [None])[-1]]
        restoring = []
        for item in limits:
            on_net = self._net_moves(item.pin, latest)
            geometric = [move for move in on_net if move.geometric]
            for move in geometric:
                charge(move, item.check)
            if geometric:
                continue
            repairs = []
            for name in sorted({move.instance for move in on_net}):
                move = proposals.get(name)
                if move is None:
                    move = self._faster(name, restore_only=True)
                    if move is None or not self._is_faster(move):
                        continue
                    proposals[name] = move
                elif not self._is_faster(move):
                    continue
                repairs.append(move)
            restoring.append((item, repairs))

        # Admission can refuse a repair that would break another floor, so an endpoint counts only the
        # gain of its admitted repairs before it falls to geometric reverts.
        flavor = self._admit_repairs(sorted(proposals.values(), key=lambda move: move.instance), graphs)
        admitted = {id(move) for move in flavor}
        for item, graph, taken in wanted:
            kept = sum(gain for move, gain in taken if id(move) in admitted)
            if kept >= item.shortfall or (item.scene, item.pin, item.check) in flavor_only:
                continue
            if item.edited:
                geometric = [move for move in self.associated(graph, item.pin, edited_moves, table)
                             if move.geometric and move is self.history.get(move.instance, [None])[-1]]
                side = 0 if item.check == "setup" else 1
                geometric.sort(key=lambda move: (-move.loss.get(item.scene, (0.0, 0.0))[side], move.instance))
                recovered = 0.0
                for move in geometric:
                    charge(move, "no_slack" if item.check == "setup" else "hold_margin")
                    recovered += move.loss.get(item.scene, (0.0, 0.0))[side]
                    if kept + recovered >= item.shortfall:
                        break
                if geometric:
                    continue
            unresolved.append(item)

        # The workers' timing after the repairs decides whether a restored net is clear
        for item, repairs in restoring:
            if not any(id(move) in admitted for move in repairs):
                unresolved.append(item)

        return Repair(flavor, sorted(reverts.values(), key=lambda move: move.instance), unresolved,
                      dict(sorted(reasons.items())))

    def _faster(self, name, restore_only):
        netlist = self.netlist
        if self.exclusion.get(name) or name not in netlist.master:
            return None
        master = netlist.master[name]
        family = self.families.family_of(master)
        if restore_only:
            start = self.start_master[name]
            flavor = self.families.flavor_of(start)
            if self.families.flavor_of(master) == flavor:
                return None
            target = self.families.member(family.key, self.families.drive_of(master), flavor)
        else:
            target = family.faster_flavor(master)
        if not target or target == master or not self._known_everywhere(target):
            return None
        return Move(name, "flavor_down", master, target, self.leakage(master, name) - self.leakage(target, name))

    def _is_faster(self, move):
        order = self.families.flavor_order
        old, new = self.families.flavor_of(move.old_master), self.families.flavor_of(move.new_master)
        return old in order and new in order and order.index(new) > order.index(old)

    def _slower(self, name):
        netlist = self.netlist
        if self.exclusion.get(name) or name not in netlist.master:
            return None
        master = netlist.master[name]
        target = self.families.family_of(master).slower_flavor(master)
        if not target or not self._allowed(target):
            return None
        return Move(name, "flavor_up", master, target, self.leakage(master, name) - self.leakage(target, name))

    def _gains(self, candidates, item, graph, path_pins):
        """Estimated gain of each repair at the broken endpoint's scene, largest first."""
        if not candidates:
            return []
        records = Records(self.catalog, self.netlist, candidates, self.single_view)
        effect = evaluate(records, graph, self.settings.derate_cell, self.settings.derate_single_view,
                          self._capture_map(graph))
        result = []
        for number, move in enumerate(candidates):
            low, high = effect.arc_pointer[number], effect.arc_pointer[number + 1]
            gain = 0.0
            for arc, late, early in zip(effect.arcs[low:high].tolist(), effect.delay_max[low:high].tolist(),
                                        effect.delay_min[low:high].tolist()):
                if graph.arc_target[arc] in path_pins and graph.arc_source[arc] in path_pins:
                    gain += -late if item.check == "setup" else early
            if gain > 0:
                result.append((move, gain))
        # Least leakage added per ps gained first; a slower flavor adds none, so its gain decides
        result.sort(key=lambda entry: (max(-entry[0].saved_nw, 0.0) / entry[1], -entry[1], entry[0].instance))
        return result

    def _admit_repairs(self, moves, graphs):
        """Keep the repairs that break no other floor, and apply them to the netlist."""
        if not moves:
            return []
        for move in moves:
            move.nets, move.changed_drivers = self._touched(move)
        records = Records(self.catalog, self.netlist, moves, self.single_view)
        memo = {}
        effects = {scene: evaluate(records, graphs[scene], self.settings.derate_cell,
                                   self.settings.derate_single_view, self._capture_map(graphs[scene]), memo)
                   for scene, _ in self.settings.scenes}
        batch = self._batch(graphs, 0.0, {})
        arc_table, shift_table, totals = self._move_arrays(batch, effects, len(moves))
        chosen = []
        for number, move in enumerate(moves):
            if any(effect.limit[number] > 0 for effect in effects.values()):
                continue
            arcs, delta = arc_table(number)
            pins, shift = shift_table(number)
            if batch.fits(arcs, delta, pins, shift, False, totals[number]) is not None:
                continue
            move.loss = {scene: (0.0, 0.0) for scene, _ in self.settings.scenes}
            self._apply(move)
            chosen.append(move)
        return chosen

    # Report

    def records(self):
        """One report row for every instance of the start netlist."""
        families, netlist = self.families, self.netlist
        order = list(families.flavor_order) if families.flavor_order else []
        rows = []
        for name in sorted(self.start_master):
            start = self.start_master[name]
            final = netlist.master.get(name)
            moves = []
            if final is None:
                moves = ["remove"]
            elif final != start:
                start_flavor, final_flavor = families.flavor_of(start), families.flavor_of(final)
                if start_flavor != final_flavor and start_flavor in order and final_flavor in order:
                    moves.append("flavor_up" if order.index(final_flavor) < order.index(start_flavor)
                                 else "flavor_down")
                start_area, final_area = self.typical[start].area, self.typical[final].area
                if families.drive_of(start) != families.drive_of(final):
                    moves.append("downsize" if final_area < start_area else "upsize")
            reason = scene = slack = None
            if not moves:
                reason, scene, pin = self.reason.get(name, (self.exclusion.get(name), None, None))
                if reason is None:
                    reason = "no_slack"
                if reason in ("no_slack", "hold_margin", "max_slew", "max_capacitance", "max_fanout"):
                    scene, slack = self._limiting(name, reason, scene)
            else:
                scene, slack = self._limiting(name, None, None)
            rows.append(make_row(name, start, final, moves, reason, scene, slack, self.leakage(start, name, True),
                                 self.leakage(final, name), name in self.hold_cells))
        return rows

    def _limiting(self, name, reason, scene):
        """The scene and the slack above floor at the instance's outputs that limited it."""
        fallback = (scene or self.settings.scenes[0][0]) if reason == "no_slack" else scene
        if not self.graphs:
            return fallback, None
        netlist = self.netlist
        paths = [path for _, path in netlist.outputs(name)] if name in netlist.master else []
        best = None
        for current, _ in self.settings.scenes:
            if scene is not None and current != scene:
                continue
            graph = self.graphs[current]
            check = graph.hold if reason == "hold_margin" else graph.setup
            for path in paths:
                value = float(check.above[netlist.index[path]])
                if value < BIG / 2 and (best is None or value < best[1]):
                    best = (current, value)
        if best is None:
            return fallback, None
        return best


def _hold_above_floor(graph):
    """Per pin, the least hold slack above floor of an early path from it to a hold endpoint (BIG where no
    path reaches one). Unlike Check.above, no pin's own slack caps it."""
    check = graph.hold
    reached = check.arrival > -BIG / 2
    ends = reached & np.isfinite(graph.endpoint_hold) & np.isfinite(graph.hold_floor)
    base = np.where(ends, check.arrival + graph.endpoint_hold - graph.hold_floor, BIG)
    return np.where(reached, check.backward_from(base) - check.arrival, BIG)


def _required(before, level):
    """The slack an endpoint must keep: its level, or where it was if that is lower, less the estimate
    tolerance, and never under zero from at or above it."""
    target = min(before, level) if math.isfinite(before) else level
    required = target - ESTIMATE_TOLERANCE
    return max(required, 0.0) if target >= 0.0 else required


def _path_totals(count, batch, moves, arcs, columns, values, shift_moves, shift_columns, shift_values):
    """The most a move can add along one path, per column.

    A path enters each pin once, so it takes at most the largest addition into each pin, and it
    ends at one endpoint, so it takes at most one shift.
    """
    width = batch.columns
    totals = np.zeros(count * width)
    if moves:
        moves, arcs = np.concatenate(moves), np.concatenate(arcs)
        columns, values = np.concatenate(columns), np.concatenate(values)
        keep = values > 0
        moves, targets, columns, values = moves[keep], batch.arc_target[arcs[keep]], columns[keep], values[keep]
        if len(moves):
            order = np.lexsort((columns, targets, moves))
            moves, targets, columns, values = moves[order], targets[order], columns[order], values[order]
            heads = np.flatnonzero(np.concatenate(([True], (np.diff(moves) != 0) | (np.diff(targets) != 0)
                                                   | (np.diff(columns) != 0))))
            totals += np.bincount(moves[heads] * width + columns[heads], weights=np.maximum.reduceat(values, heads),
                                  minlength=count * width)
    if shift_moves:
        slots = np.concatenate(shift_moves) * width + np.concatenate(shift_columns)
        values = np.concatenate(shift_values)
        if len(slots):
            order = np.lexsort((-values, slots))
            slots, values = slots[order], values[order]
            first = np.concatenate(([True], np.diff(slots) != 0))
            totals[slots[first]] += np.maximum(values[first], 0.0)
    return totals.reshape(count, width)


def _dense(count, width, columns, moves, keys, column_numbers, values):
    """Group (move, key, column, value) entries into one row per (move, key), sliced per move."""
    moves = np.concatenate(moves) if moves else np.zeros(0, dtype=np.int64)
    keys = np.concatenate(keys) if keys else np.zeros(0, dtype=np.int64)
    column_numbers = np.concatenate(column_numbers) if column_numbers else np.zeros(0, dtype=np.int64)
    values = np.concatenate(values) if values else np.zeros(0)
    combined = moves.astype(np.int64) * width + keys
    rows, inverse = np.unique(combined, return_inverse=True)
    table = np.zeros((len(rows), columns))
    table[inverse, column_numbers] = values
    row_keys = rows % width
    pointer = np.searchsorted(rows // width, np.arange(count + 1))

    def lookup(move):
        low, high = pointer[move], pointer[move + 1]
        return row_keys[low:high], table[low:high]

    return lookup


def _member(values, pins):
    if not pins:
        return np.zeros(len(values), dtype=bool)
    return np.isin(values, np.fromiter(pins, dtype=np.int64, count=len(pins)))
