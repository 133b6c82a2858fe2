#!/usr/bin/env python3
import sys

# The DEV word reaches X twice, for the decisions and for the new word, and the
# fault removes the forwarding from W on both.
FAULTS = [
    ("assign dm   = dev_from_w ? w_dev.data : x_dev_pre;", "assign dm   = x_dev_pre;"),
    ("assign dw   = x_dev_sel_word ? w_dev.data : x_dev_pre;", "assign dw   = x_dev_pre;"),
]

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for fault_from, fault_to in FAULTS:
    if text.count(fault_from) != 1:
        sys.exit(f"mutate: expected one line '{fault_from}' in {source}, found {text.count(fault_from)}")
    text = text.replace(fault_from, fault_to)
open(target, "w").write(text)
