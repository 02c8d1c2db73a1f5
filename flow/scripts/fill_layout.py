"""The chip GDS that a fill script reads, with its top cell, units and a timed log."""
import sys
import time

import klayout.db as db


class FillLayout:
    def __init__(self, name):
        self.name = name
        self.source, self.target, top_name = sys.argv[1:4]
        self.start = time.time()
        self.layout = db.Layout()
        self.layout.read(self.source)
        self.top = self.layout.cell(top_name)
        self.dbu = self.layout.dbu
        self.step(f"read {self.source}")

    def step(self, message):
        print(f"{self.name}: {time.time() - self.start:6.1f} s  {message}", flush=True)

    def units(self, microns):
        return int(round(microns / self.dbu))

    def find(self, number, datatype):
        return self.layout.find_layer(number, datatype)
