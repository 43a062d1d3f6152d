#!/usr/bin/env python3
# =============================================================================
# partition_report_other_gds.py: partition report of another layout
# =============================================================================

# deliberate test bug: the partition's sign-off report is made to list the
# checksum of another GDS than the one that the top instantiates, as after a
# partition rerun that was not signed off again.

import hashlib
import json
import sys

# A speed grade, such as 1g25, takes its own levels' files. An outline
# variant, such as 2x2, places the 1.0 GHz partition, so only its top's GDS
# is its own.
OUTLINES = ("2x2",)
VARIANT = sys.argv[1] if len(sys.argv) > 1 else ""
SUFFIX = f"_{VARIANT}" if VARIANT else ""
PARTITION_SUFFIX = "" if VARIANT in OUTLINES else SUFFIX
REPORT = f"build/signoff/kgen_partition{PARTITION_SUFFIX}/report.json"
PARTITION_GDS = f"build/kgen_partition{PARTITION_SUFFIX}/final.gds"
OTHER_GDS = f"build/kgen_top{SUFFIX}/final.gds"

with open(REPORT) as source:
    report = json.load(source)

if PARTITION_GDS not in report.get("inputs", {}):
    sys.exit(f"{REPORT}: no checksum of {PARTITION_GDS}")

with open(OTHER_GDS, "rb") as other:
    report["inputs"][PARTITION_GDS] = hashlib.sha256(other.read()).hexdigest()

with open(REPORT, "w") as target:
    json.dump(report, target, indent=1)
