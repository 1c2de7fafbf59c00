"""Stand-ins of fakes2 with timing chosen per routing round and per null edit, and the null-edit reroute."""

import inspect
from dataclasses import dataclass, field
from pathlib import Path

import fakes2
from fakes2 import apply_edit
from strathspey.changelist import Edit
from strathspey.handoff import Marker, RouteResult


@dataclass
class Routing:
    """What a reroute did to the timing of a database against the start.

    changes: scene -> endpoint -> (setup change, hold change) in ps; loads: scene -> driver pin -> load in fF.
    """
    changes: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)
    label: str = ""

    def __bool__(self):
        return True


@dataclass
class NullEdit:
    """One call of the null-edit reroute, as the pass made it."""
    database: str
    nets: list
    out_dir: Path
    threads: int
    result: RouteResult


class Databases(fakes2.Databases):
    """fakes2's databases, where each routing round and each null edit moves timing by its own figures.

    rounds: round -> scene -> endpoint -> change, for the rounds that differ from routed.
    nulls: one entry per null edit in the order made, scene -> endpoint -> change against the start;
    the last entry serves any later null edit. null_markers: the positions of the null edits that
    leave a router marker. extra_nets: round -> nets that the router changed besides the edited ones.
    """

    def __init__(self, folder, start_database, block, targets, routed=None, routed_loads=None, rounds=None,
                 round_loads=None, round_markers=None, nulls=None, null_markers=(), extra_nets=None):
        super().__init__(folder, start_database, block, targets, routed=routed, routed_loads=routed_loads)
        self.by_round = rounds or {}
        self.round_loads = round_loads or {}
        self.round_markers = round_markers or {}
        self.nulls = nulls or [{}]
        self.null_markers = set(null_markers)
        self.extra_nets = extra_nets or {}
        self.nets_by_round = {}
        self.null_edits = []

    def routing_of_round(self, number):
        return Routing(self.by_round.get(number, self.routed), self.round_loads.get(number, self.routed_loads),
                       f"round{number}")

    def required_times(self, scene, routed):
        if not isinstance(routed, Routing):
            return super().required_times(scene, routed)
        required = dict(super().required_times(scene, False))
        for endpoint, (setup, hold) in routed.changes.get(scene, {}).items():
            late, early = required[endpoint]
            required[endpoint] = (late + setup, early - hold)
        return required

    def timing(self, block, scene, routed, path):
        # The workers time in threads of their own, so the loads come from the database and never from
        # a shared attribute
        if not isinstance(routed, Routing):
            return super().timing(block, scene, routed, path)
        block.write_timing(path, self.targets, required=self.required_times(scene, routed))
        loads = routed.loads.get(scene, {})
        if not loads:
            return
        lines = Path(path).read_text().splitlines()
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == "pin" and fields[1] in loads:
                fields[10] = f"{loads[fields[1]]:.4f}"
                lines[number] = "\t".join(fields)
        Path(path).write_text("\n".join(lines) + "\n")


def edited_nets(block, edits):
    """Signal nets on the pins of every edited instance, before and after the edit."""
    nets = set()
    for edit in edits:
        instance = block.instances.get(edit.instance)
        if instance is not None:
            nets.update(instance.pins.values())
        nets.update(net for net in (edit.input_net, edit.output_net) if net)
    return nets - block.clock_nets


def install(monkeypatch, databases, check_inputs):
    """fakes2's stand-ins, with routing rounds that write their nets and the null-edit reroute."""
    recover = fakes2.install(monkeypatch, databases, check_inputs)
    start_block, _ = databases.blocks[databases.start_database]

    def route_round(start_db, edits, config, out_dir, round, **options):
        edits = [Edit.coerce(edit) for edit in edits]
        block, _ = databases.lookup(start_db)
        nets = edited_nets(block, edits) | edited_nets(start_block, edits) | set(databases.extra_nets.get(round, ()))
        for edit in edits:
            apply_edit(block, edit, start_block)
        if databases.after_route is not None:
            databases.after_route(block)
        folder = Path(out_dir) / f"round{round}"
        folder.mkdir(parents=True, exist_ok=True)
        for suffix in ("odb", "def"):
            (folder / f"routed.{suffix}").write_text("")
        (folder / f"route{round}.nets").write_text("".join(f"{net}\n" for net in sorted(nets)))
        spef = {}
        for corner in config.corners:
            spef[corner.name] = folder / f"{corner.name}.spef"
            spef[corner.name].write_text("")
        databases.record(folder / "routed.odb", block, databases.routing_of_round(round))
        databases.rounds.append(edits)
        databases.nets_by_round[round] = sorted(nets)
        markers = list(databases.round_markers.get(round, ()))
        instances = {}
        for marker in markers:
            for net in marker.nets:
                instances.setdefault(net, []).extend(marker.instances)
        return RouteResult(database=folder / "routed.odb", placement="clean", unrouted=[], markers=markers, opens={},
                           instances=instances, round=round, def_file=folder / "routed.def", spef=spef,
                           changed_nets=sorted(nets))

    def reroute(start_db, nets_file, config, out_dir, *, threads=None):
        position = len(databases.null_edits)
        nets = sorted(set(Path(nets_file).read_text().split()))
        block, _ = databases.lookup(start_db)
        folder = Path(out_dir)
        folder.mkdir(parents=True, exist_ok=True)
        for suffix in ("odb", "def", "v"):
            (folder / f"null.{suffix}").write_text("")
        spef = {}
        for corner in config.corners:
            spef[corner.name] = folder / f"null_{corner.name}.spef"
            spef[corner.name].write_text("")
        changes = databases.nulls[min(position, len(databases.nulls) - 1)]
        databases.record(folder / "null.odb", block, Routing(changes, {}, f"null{position + 1}"))
        markers = []
        if position in databases.null_markers and nets:
            markers.append(Marker("Short", "M2", (0.0, 0.0, 0.1, 0.1), (nets[0],), (), ("fake",)))
        result = RouteResult(database=folder / "null.odb", placement="clean", unrouted=[], markers=markers, opens={},
                             instances={}, round=0, def_file=folder / "null.def", spef=spef, changed_nets=nets,
                             figures={"destroyed_wires": str(len(nets)), "retried_nets": "0", "blocked_pins": "",
                                      "ms_detailed": "1500", "wire_length_um": "1.0"},
                             seconds=1.5)
        databases.null_edits.append(NullEdit(str(Path(start_db).resolve()), nets, folder,
                                             threads or config.route.threads, result))
        return result

    from strathspey import handoff

    for module in (handoff, recover):
        for name, value in (("route_round", route_round), ("reroute", reroute)):
            if inspect.isfunction(getattr(module, name, None)):
                monkeypatch.setattr(module, name, value)
    return recover
