#!/usr/bin/env python3
"""Bad input for the timing model check: a copy of a timing model with one arc changed. Every value of
PIN's setup rise_constraint table grows by DELTA ps."""
import re
import sys

good, bad, pin, delta = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(good).read()
start = text.find(f'pin("{pin}")')
setup = text.find("timing_type : setup_rising;", start)
table = text.find("rise_constraint(constraint_template)", setup)
end = text.find("}", table)
if min(start, setup, table, end) < 0 or text.find('pin("', start + 1) < setup:
    sys.exit(f"model_bad: no setup rise_constraint on {pin} in {good}")
body = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) + delta:.4f}", text[table:end])
open(bad, "w").write(text[:table] + body + text[end:])
print(f"model_bad: {pin} setup rise_constraint {delta:+g} ps in {bad}")
