#!/usr/bin/env python3
import pathlib
import sys

# the kit ships its cell models for the regular threshold only; the other two
# are the same logic under another suffix, and the primitives are guarded by
# ifdef, so each file is written once for every suffix
models = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

files = sorted(models.glob("asap7sc7p5t_*_RVT_*.v"))
if not files:
    raise SystemExit(f"no cell models in {models}")

with target.open("w") as out:
    for suffix in ("R", "L", "SL"):
        for path in files:
            text = path.read_text()
            if suffix != "R":
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}(")
            out.write(text)
            out.write("\n")

    # fill, tap and decap cells have neither pins nor function
    for suffix in ("R", "L", "SL"):
        for name in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            out.write(f"module {name}_ASAP7_75t_{suffix};\nendmodule\n")
