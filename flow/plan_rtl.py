# =============================================================================
# plan_rtl.py                  A plan's RTL: patched copies and design file
# =============================================================================

import json
import shutil
import subprocess
import sys
from pathlib import Path

design, patch, target, config = sys.argv[1:5]
target = Path(target)
if target.exists():
    shutil.rmtree(target)

# Copies of the design's files, then the plan's patch over them
description = json.loads(Path(design).read_text())
for key in ("files", "inc"):
    for name in description.get(key) or []:
        if Path(name).is_file():
            copy = target / name
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(name, copy)
result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(target), "-i", str(Path(patch).resolve())],
                        capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode:
    sys.exit(f"plan_rtl: {patch} does not apply to {design}:\n{result.stderr}")
left = sorted(str(path) for path in target.rglob("*.rej")) + sorted(str(path) for path in target.rglob("*.orig"))
if left:
    sys.exit(f"plan_rtl: {patch} left {' '.join(left)}")

# The design file names the copies
for key in ("files", "inc"):
    description[key] = [str(target / name) if Path(name).is_file() or name.startswith("rtl/") else name
                        for name in description.get(key) or []]
(target / "design.json").write_text(json.dumps(description, indent=2) + "\n")

# A sign-off configuration of the top that reads the copies
text = Path(config).read_text()
if 'design = "design.json"' not in text:
    sys.exit(f"plan_rtl: {config} does not name design.json")
(target / Path(config).name).write_text(text.replace('design = "design.json"', f'design = "{target}/design.json"'))
print(f"{target}: {len(description['files'])} files, {patch} applied")
