#!/usr/bin/env python3
"""Clock plusargs of one crossing run, drawn from its seed."""
import random
import sys

# Nominal periods in ps. The bench steps time in 1 ps, so a period moves in
# steps of 2 ps, one step either side of nominal.
PERIODS = {"phy_rx": 1241.2, "phy_tx": 1241.2, "afu": 1000.0, "reg": 10000.0}
CORE_PERIOD = 740.7

seed = int(sys.argv[1])
rng = random.Random(seed)
words = []
for name, period in PERIODS.items():
    period += rng.choice((-2, 0, 2))
    words.append(f"+{name}_period_ns={period / 1000:.4f}")
    words.append(f"+{name}_phase_ns={rng.randrange(int(period)) / 1000:.3f}")
words.append(f"+core_phase_ns={rng.randrange(int(CORE_PERIOD)) / 1000:.3f}")
print(" ".join(words))
