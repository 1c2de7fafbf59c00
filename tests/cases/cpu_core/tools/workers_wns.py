# Workers' setup and hold figures of every scene on the start and on a null edit, one worker at a time
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[4]))
from strathspey import check, worker
from strathspey.config import load_config
from strathspey.design import SceneTiming

config_path, null_dir, out_dir = sys.argv[1:4]
config = load_config(config_path)
libraries = check.read_libraries(config)
single_view = check.single_view_masters(config, libraries)
null = Path(null_dir)
out = Path(out_dir)
result = {}
for label, database in (("start", None), ("null", null / "null.odb")):
    for mode, corner in config.scenes:
        name = f"{mode.name}_{corner.name}"
        settings = worker.scene_settings(config, mode, corner, single_view)
        if database is not None:
            settings["database"] = str(database)
            settings["spef"] = str(null / f"null_{corner.name}.spef")
        folder = out / label / name
        folder.mkdir(parents=True, exist_ok=True)
        item = worker.Worker(name, mode.name, corner.name, folder, settings)
        begin = time.time()
        item.start(); item.load(); item.timing(folder / "timing.tsv"); item.quit()
        timing = SceneTiming.from_file(str(folder / "timing.tsv"), name, mode.name, corner.name)
        result.setdefault(name, {})[label] = {"wns": timing.wns, "tns": timing.tns, "hold_wns": timing.hold_wns,
                                             "seconds": round(time.time() - begin)}
        (folder / "timing.tsv").unlink()
        print(label, name, result[name][label], flush=True)
(out / "workers.json").write_text(json.dumps(result, indent=1, sort_keys=True))
