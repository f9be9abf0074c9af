import json
import os
import sys
import tomllib

# Plusargs after the configuration replace each bench's own runs.
config_path = sys.argv[1]
only_runs = sys.argv[2:]
with open(config_path, "rb") as config_file:
    config = tomllib.load(config_file)

benches = config.get("extra_bench", [])
if not benches:
    sys.exit(f"extra_bench: {config_path} names no extra bench")

# The runs take the first clock's period of the configuration's own design file, as at sign-off.
if "design" not in config:
    sys.exit(f"extra_bench: {config_path} names no design file")
with open(config["design"]) as design_file:
    design = json.load(design_file)
try:
    period = design["clocks"][0]["period_ns"]
except (KeyError, IndexError, TypeError):
    sys.exit(f"extra_bench: {config['design']} gives no period for its first clock")
if not isinstance(period, (int, float)) or period <= 0:
    sys.exit(f"extra_bench: {config['design']} gives no period for its first clock")

for bench in benches:
    for key in ("top", "files", "plusargs"):
        if key not in bench:
            sys.exit(f"extra_bench: an extra bench of {config_path} has no {key}")
    files = " ".join(bench["files"])
    defines = bench.get("defines", {})
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    define_args = " ".join(f"-D{define}" for define in defines)
    folders = bench.get("inc", [])
    if not isinstance(folders, list):
        sys.exit(f"extra_bench: the inc of {bench['top']} in {config_path} is not a list of folders")
    for folder in folders:
        if not os.path.isdir(folder):
            sys.exit(f"extra_bench: include folder {folder} of {bench['top']} in {config_path} does not exist")
    include_args = " ".join(f"-I {folder}" for folder in folders)
    for plusargs in only_runs or bench["plusargs"]:
        print(f"{bench['top']}|{files}|{define_args}|{include_args}|{plusargs}|{period}")
