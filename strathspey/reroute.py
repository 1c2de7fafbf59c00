"""The null-edit reroute: the start database rerouted over a list of nets with no edit."""

import shutil
from pathlib import Path

from . import check, handoff, report
from .changelist import ChangeList, sha256_file
from .config import load_config
from .errors import CheckFailed, InputError
from .outputs import check_output_folder


def read_net_list(path):
    """Net names, one a line, sorted and without repeats; blank lines are skipped."""
    try:
        text = Path(path).read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read the net list ({error})") from None
    names = set()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if len(words) > 1:
            raise InputError(f"{path}:{number}: more than one word, and a line holds one net name")
        names.update(words)
    return sorted(names)


def pass_nets(pass_dir):
    """The union of the nets that every routing round of a pass changed."""
    folder = Path(pass_dir)
    if not folder.is_dir():
        raise InputError(f"{folder}: not a pass folder")
    rounds = sorted((folder / "work" / "route").glob("round[0-9]*"), key=lambda path: int(path.name[5:]))
    if not rounds:
        raise InputError(f"{folder}: the pass ran no routing round, so no nets are named")
    names = set()
    for round_dir in rounds:
        path = round_dir / f"route{round_dir.name[5:]}.nets"
        if not path.is_file():
            raise InputError(f"{path}: missing, so routing round {round_dir.name[5:]} did not finish")
        names.update(read_net_list(path))
    return sorted(names)


def check_pass_database(pass_dir, database):
    changes = Path(pass_dir) / "changes.tcl"
    if not changes.is_file():
        return
    expected = ChangeList.parse(changes).hashes.get("database")
    if expected and expected != sha256_file(database):
        raise InputError(f"{changes}: the pass started from another database than {database}")


def check_nets(names, database, source):
    """Every listed net must be a routed signal net of the database."""
    problems = (
        ("is not in the database", [name for name in names if name not in database.nets]),
        ("is a supply or special net, which the router does not route",
         [name for name in names if name in database.nets
          and (database.nets[name][0] in check.SUPPLY or name in database.special)]),
        ("has no wires to reroute",
         [name for name in names if name in database.nets and not database.nets[name][2]]),
    )
    for reason, found in problems:
        if found:
            more = f" (and {len(found) - 1} more)" if len(found) > 1 else ""
            raise InputError(f"{source}: net {found[0]}{more} {reason}")


def reroute(config_path, out_dir, nets_path=None, pass_dir=None):
    config = load_config(config_path)
    database_path = Path(config.design_database)
    if nets_path is not None:
        source = str(nets_path)
        names = read_net_list(nets_path)
    else:
        source = str(pass_dir)
        names = pass_nets(pass_dir)
    if not names:
        raise InputError(f"{source}: names no net")
    if nets_path is not None:
        check_output_folder(out_dir, config, [("the net list", nets_path)])
    else:
        check_output_folder(out_dir, config, [("the pass's change list", Path(pass_dir) / "changes.tcl")],
                            [("the pass's routing rounds", Path(pass_dir) / "work" / "route")])
    out = Path(out_dir)

    # inputs
    database = check.read_database(database_path)
    check.check_placed_and_routed(database)
    check_nets(names, database, source)
    if pass_dir is not None:
        check_pass_database(pass_dir, database_path)

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    listed = out / "listed.nets"
    listed.write_text("".join(f"{name}\n" for name in names))
    result = handoff.reroute(database_path, listed, config, out)

    figures = result.figures
    if int(figures["destroyed_wires"]) != len(names):
        raise handoff.RouteError(f"{figures['destroyed_wires']} wires destroyed for {len(names)} listed nets")
    summary = {
        "database": str(database_path.resolve()),
        "nets_from": source,
        "listed_nets": len(names),
        "destroyed_wires": int(figures["destroyed_wires"]),
        "changed_nets": len(result.changed_nets),
        "retried_nets": int(figures["retried_nets"]),
        "blocked_pins": figures["blocked_pins"].split(),
        "wire_length_um": float(figures["wire_length_um"]),
        "router_seconds": round(int(figures["ms_detailed"]) / 1000, 1),
        "session_seconds": round(result.seconds, 1),
        "placement": result.placement,
        "unrouted": len(result.unrouted),
        "markers": len(result.markers),
        "opens": len(result.opens),
        "clean": result.clean,
        "outputs": {"odb": "null.odb", "def": "null.def", "v": "null.v",
                    "spef": {corner: path.name for corner, path in sorted(result.spef.items())}},
    }
    own = own_null_edit(pass_dir, names) if pass_dir is not None else None
    if own is not None:
        summary["pass_null_def"] = str(own)
        summary["same_as_pass_null"] = own.read_bytes() == (out / "null.def").read_bytes()
    report.write_summary(out / "summary.json", summary)
    if not result.clean:
        raise CheckFailed("the null-edit reroute is not clean: " + "; ".join(result.summary()))
    if own is not None and not summary["same_as_pass_null"]:
        raise CheckFailed(f"the null edit differs from the pass's own ({own}), so the router did not repeat "
                          f"itself for the same nets, database and threads")
    return summary


def own_null_edit(pass_dir, names):
    """The DEF of the pass's own null edit over exactly these nets, or None where the pass made none."""
    found = sorted((Path(pass_dir) / "work").glob("null[0-9]*"), key=lambda path: int(path.name[4:]))
    for folder in reversed(found):
        listed, database = folder / "listed.nets", folder / "null.def"
        if listed.is_file() and database.is_file() and read_net_list(listed) == names:
            return database
    return None
