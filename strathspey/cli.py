import argparse
import sys

from strathspey.errors import CheckFailed, InputError
from strathspey.worker import WorkerError


def _check(args):
    from strathspey.config import load_config
    from strathspey.check import check_inputs

    config = load_config(args.config)
    result = check_inputs(config)
    print(result)
    return 0


def _recover(args):
    from strathspey.recover import run_pass

    summary = run_pass(args.config, args.out)
    start, final = summary["standard_cell_leakage_start_nw"], summary["standard_cell_leakage_final_nw"]
    change = f" ({100 * (final / start - 1):+.1f}%)" if start > 0 else ""
    print(f"strathspey: pass written to {args.out}: standard-cell leakage {start:.1f} nW -> {final:.1f} nW{change},"
          f" with macros {summary['leakage_start_nw']:.1f} nW -> {summary['leakage_final_nw']:.1f} nW")
    return 0


def _replay(args):
    from strathspey.recover import replay

    replay(args.changes, args.config, args.out)
    print(f"strathspey: replay written to {args.out}")
    return 0


def _survey(args):
    from strathspey.survey import survey

    result = survey(args.config, args.out, args.judge)
    print(f"strathspey: {result['cells']} cells, leakage at the typical corner {result['leakage_nw']:.1f} nW, "
          f"{result['standard_cell_leakage_nw']:.1f} nW without the macros")
    for flavor, entry in sorted(result["flavor_mix"].items()):
        print(f"  {flavor:6s} {entry['cells']:7d} cells {entry['leakage_nw']:12.1f} nW")
    if "activity" in result:
        from strathspey.activity import describe

        print(f"  {describe(result['activity'])}")
    print(f"  one flavor step, each move alone: {result['flavor_step_fit_alone']} of "
          f"{result['flavor_step_candidates']} moves, {result['flavor_step_bound_nw']:.1f} nW "
          f"({result['flavor_step_bound_pct']:.1f}% of standard-cell leakage)")
    if "timer" in result:
        timer = result["timer"]
        print(f"  workers against {timer['judge']}:")
        for name, scene in sorted(timer["scenes"].items()):
            setup, hold = scene["setup"], scene["hold"]
            print(f"  {name:16s} setup {setup['largest_difference_ps']:.4f} ps at {setup['endpoint']}, "
                  f"hold {hold['largest_difference_ps']:.4f} ps at {hold['endpoint']}; "
                  f"{setup['matched']} and {hold['matched']} endpoints matched, "
                  f"{setup['worker_only'] + hold['worker_only']} only in the workers, "
                  f"{setup['judge_only'] + hold['judge_only']} only in the judge")
        print(f"  timer margin basis {timer['basis_ps']} ps (largest difference "
              f"{timer['largest_difference_ps']:.4f} ps), configured {timer['configured_ps']:g} ps")
    return 0


def _compare(args):
    from strathspey.compare import compare

    bars = compare(args.start, args.end, args.spread)
    print(bars.table())
    return 0 if bars.passed else 1


def _figures(args):
    import json
    from strathspey.compare import JudgeRun, Missing, figures, figures_table
    from strathspey.outputs import write_output_file

    run = JudgeRun(args.report)
    try:
        result = figures(run)
    except Missing as error:
        raise CheckFailed(str(error)) from None
    if args.json:
        write_output_file(args.json, json.dumps(result, indent=1, sort_keys=True) + "\n", run.files, "--json")
    print(figures_table(result))
    return 0


def _reroute(args):
    from strathspey.reroute import reroute

    summary = reroute(args.config, args.out, nets_path=args.nets, pass_dir=args.from_pass)
    print(f"strathspey: null-edit reroute written to {args.out}: {summary['listed_nets']} nets rerouted in "
          f"{summary['router_seconds']:.1f} s, {summary['markers']} markers, {summary['opens']} opens")
    return 0


def _spread(args):
    from strathspey.compare import write_spread

    spread = write_spread(args.start, args.null, args.out)
    for scene, figures in spread.items():
        print(f"  {scene:16s} WNS {figures['wns_ps']:8.3f} ps  TNS {figures['tns_ps']:10.3f} ps")
    print(f"strathspey: null-edit spread of {len(spread)} scenes written to {args.out}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="strathspey",
                                     description="post-route leakage recovery on routed ASAP7 blocks")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="read and check every input")
    check.add_argument("config")
    check.set_defaults(run=_check)

    recover = commands.add_parser("recover", help="run one pass")
    recover.add_argument("config")
    recover.add_argument("--out", required=True)
    recover.set_defaults(run=_recover)

    replay = commands.add_parser("replay", help="apply a change list to the start database and route it")
    replay.add_argument("changes")
    replay.add_argument("--config", required=True)
    replay.add_argument("--out", required=True)
    replay.set_defaults(run=_replay)

    survey = commands.add_parser("survey", help="flavor mix, slack histogram and the one-step leakage bound")
    survey.add_argument("config")
    survey.add_argument("--out", required=True)
    survey.add_argument("--judge", help="the judge's report.json on the start database, for the timer margin")
    survey.set_defaults(run=_survey)

    compare = commands.add_parser("compare", help="the four bars from the judge's reports")
    compare.add_argument("start")
    compare.add_argument("end")
    compare.add_argument("--spread", required=True)
    compare.set_defaults(run=_compare)

    figures = commands.add_parser("figures", help="one judge run's figures by scene, leakage and area")
    figures.add_argument("report")
    figures.add_argument("--json")
    figures.set_defaults(run=_figures)

    reroute = commands.add_parser("reroute", help="reroute listed nets of the start database with no edit")
    reroute.add_argument("config")
    nets = reroute.add_mutually_exclusive_group(required=True)
    nets.add_argument("--nets", help="a file with one net name a line")
    nets.add_argument("--from", dest="from_pass", metavar="PASS_DIR",
                      help="the nets that the routing rounds of a pass changed")
    reroute.add_argument("--out", required=True)
    reroute.set_defaults(run=_reroute)

    spread = commands.add_parser("spread", help="the null-edit spread from the judge's reports")
    spread.add_argument("start")
    spread.add_argument("null")
    spread.add_argument("--out", required=True)
    spread.set_defaults(run=_spread)

    args = parser.parse_args(argv)
    try:
        return args.run(args)
    except InputError as error:
        print(f"strathspey: error: {error}", file=sys.stderr)
        return 2
    except CheckFailed as error:
        print(f"strathspey: failed: {error}", file=sys.stderr)
        return 1
    except WorkerError as error:
        print(f"strathspey: failed: OpenROAD worker: {error}", file=sys.stderr)
        return 1
