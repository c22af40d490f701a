import json
import os
import shutil
import sys

design_file, root = sys.argv[1:3]

with open(design_file) as stream:
    design = json.load(stream)
paths = design["files"] + [os.path.join("rtl", "models", f"{name}.sv") for name in design["macros"]]
for path in paths:
    os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
    shutil.copyfile(path, os.path.join(root, path))

# apb_pslverr from a flop that the reset no longer clears
target = os.path.join(root, "rtl", "ntd_apb.sv")
with open(target) as stream:
    text = stream.read()
reset_line = "      pslverr <= 1'b0;\n"
if text.count(reset_line) != 1:
    sys.exit(f"break_rtl: the reset of pslverr is not found once in {target}")
with open(target, "w") as stream:
    stream.write(text.replace(reset_line, ""))
print(f"break_rtl: {len(paths)} files copied to {root}, pslverr in ntd_apb.sv no longer reset")
