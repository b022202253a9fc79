"""Neighbourhood density of a stimulus, as the reference model sees it.

For each event, counts the eight neighbours whose entries are live (written
less than 2^14 ticks before the event), and prints the distribution.
"""
import sys
from collections import Counter

import gregale_model as gm


class DensityModel(gm.Gregale):
    def __init__(self):
        super().__init__(no_overflow=True)
        self.live_neighbours = Counter()

    def event(self, word):
        row = word >> 22 & 0x7F
        column = word >> 16 & 0x3F
        time = self.unwrap(word & 0xFFFF)
        differences = self.window(row, column, time)
        self.live_neighbours[sum(age is not None for age in differences[1:])] += 1
        return super().event(word)


def main(arguments):
    if len(arguments) != 1:
        sys.exit("usage: workload_density.py CASE.stim")
    stimulus = gm.read_stimulus(arguments[0])
    model = DensityModel()
    model.run(stimulus)
    events = sum(model.live_neighbours.values())
    if events == 0:
        sys.exit(f"{arguments[0]}: no events")
    mean = sum(count * number for count, number in model.live_neighbours.items()) / events
    any_live = events - model.live_neighbours[0]
    print(f"events {events}")
    print(f"mean live neighbours {mean:.2f} of 8")
    print(f"at least one live neighbour {100 * any_live / events:.1f}%")
    for threshold in (4, 8):
        share = sum(number for count, number in model.live_neighbours.items() if count >= threshold)
        print(f"at least {threshold} live neighbours {100 * share / events:.1f}%")
    for count in range(9):
        print(f"  {count} live: {model.live_neighbours[count]}")


if __name__ == "__main__":
    main(sys.argv[1:])
