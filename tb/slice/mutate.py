#!/usr/bin/env python3
import sys

FAULT_FROM = "assign dm   = dev_from_w ? w_dev.data : x_dev_pre;"
FAULT_TO = "assign dm   = x_dev_pre;"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if text.count(FAULT_FROM) != 1:
    sys.exit(f"mutate: expected one forwarding line in {source}, found {text.count(FAULT_FROM)}")
open(target, "w").write(text.replace(FAULT_FROM, FAULT_TO))
