# The committed sign-off feed points are those of the grid as last built

import pathlib
import sys

built = pathlib.Path(sys.argv[1]) / "grid" / "power_sources.toml"
committed = pathlib.Path("signoff/caiman_ddc.power.toml")
for path in (built, committed):
    if not path.is_file():
        sys.exit(f"FAIL: cannot read {path}")
if built.read_text() != committed.read_text():
    sys.exit(f"FAIL: {committed} differs from {built}; run make power_sources")
points = sum(line.lstrip().startswith('["M9"') for line in committed.read_text().splitlines())
print(f"{points} feed points, as built")
print("check_power_sources: pass")
