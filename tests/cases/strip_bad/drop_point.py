"""strip.py with a wire encoder that drops one point of each rewritten wire; its comparison must fail."""
import runpy
import sys
from pathlib import Path

import odb


# the first point that follows a point on the same path, replaced by the one before it
class DroppingEncoder(odb.dbWireEncoder):
    def begin(self, wire):
        self.previous = None
        self.dropped = False
        return super().begin(wire)

    def newPath(self, *arguments):
        self.previous = None
        return super().newPath(*arguments)

    def addPoint(self, *arguments):
        if self.previous is not None and not self.dropped:
            self.dropped = True
            return self.previous
        self.previous = super().addPoint(*arguments)
        return self.previous

    def addVia(self, *arguments):
        self.previous = None
        return super().addVia(*arguments)

    def addTechVia(self, *arguments):
        self.previous = None
        return super().addTechVia(*arguments)


odb.dbWireEncoder = DroppingEncoder
strip = Path(__file__).resolve().parents[3] / "flow" / "eco" / "trunk" / "strip.py"
sys.argv[0] = str(strip)
runpy.run_path(str(strip), run_name="__main__")
