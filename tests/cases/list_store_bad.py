#!/usr/bin/env python3
"""A script that stores into a started list before its descriptor has issued, which the model must refuse."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ifu_ref as ref  # noqa: E402
import make_cases as cases  # noqa: E402

# D0 writes a buffer and D1 reads it, so D1 waits in its slot until D0 retires. The thread's code
# then stores a new base into D1, which the prefetcher may already hold with the old one.
script = cases.Script("list_store_bad", seed=1)
d0 = script.descriptor(1, 0x4000, 8, 8, ref.TYPE_WORD, writes=True)
d1 = script.descriptor(1, 0x4000, 8, 8, ref.TYPE_WORD)
script.store_image(script.store_list(0x1000, [d0, d1]))
script.add(cases.ISSUE_READY, sub=cases.READY_HIGH)
first, second = script.place_list(1, 0x1000, [d0, d1])
script.add(cases.WAIT_ISSUED, a=first, b=200)
script.add(cases.NOT_ISSUED, a=second)
moved = ref.make_descriptor(0x5000, 8, 8, ref.TYPE_WORD, False, 0, 1)
try:
    script.store((0x1000 >> 3) + 2, moved & ((1 << 64) - 1))
except ref.ListRuleError as error:
    sys.exit(f"list_store_bad: {error}")
print("list_store_bad: the model took a store into a descriptor that has not issued")
