"""Print the design's source files or include folders from its design description, as absolute paths."""
import json
import pathlib
import sys

description = pathlib.Path(sys.argv[1]).resolve()
key = sys.argv[2]
root = pathlib.Path(__file__).resolve().parent.parent
if not description.exists():
    sys.exit(f"{description}: no design description")
design = json.loads(description.read_text())
print(" ".join(str((root / name).resolve()) for name in design.get(key) or []))
