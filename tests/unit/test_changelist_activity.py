import hashlib

from strathspey.changelist import ChangeList


def test_activity_hash_follows_config_and_survives_parsing(tmp_path):
    files = {}
    for name in ("db.odb", "block.v", "config.toml", "workload.saif"):
        files[name] = tmp_path / name
        files[name].write_text(f"{name}\n")
    changes = ChangeList.for_inputs(files["db.odb"], files["block.v"], files["config.toml"], 4,
                                    files["workload.saif"])
    changes.add_round([])
    path = tmp_path / "changes.tcl"
    changes.write(path)

    begin = path.read_text().splitlines()[2].split()
    digest = hashlib.sha256(b"workload.saif\n").hexdigest()
    assert begin[begin.index("-config") + 2:begin.index("-config") + 4] == ["-activity", digest]
    assert ChangeList.parse(path).hashes["activity"] == digest


def test_no_activity_keeps_the_header(tmp_path):
    for name in ("db.odb", "block.v", "config.toml"):
        (tmp_path / name).write_text(name)
    changes = ChangeList.for_inputs(tmp_path / "db.odb", tmp_path / "block.v", tmp_path / "config.toml", 4)
    assert "-activity" not in changes.text()
