#!/usr/bin/env python3
"""Guide copy of the RTL for the netlist patch.

The retry grant wires are kept, so that synthesis names them in both the base and the revision. In the
revision's copy each grant is written as a choice between the base's grant, where the head is exempt, and the
paced grant, whose select and paced term are kept too. The choice is the revised expression with the slot
select moved out of flag_at, so the two are equal in every state. The admission unit's own readers take each
grant back from the kept top wire through an input port, so that they read the grant and not the choice's
terms, which synthesis may otherwise copy into them; in the base they read the kept retry_grant module. The copy is read only by the patch finder,
and the patched netlist is compared with the revised RTL's own synthesis.
"""

import re
import shutil
import sys

source, guide, kind = sys.argv[1:4]
shutil.rmtree(guide, ignore_errors=True)
shutil.copytree(source, guide)


def edit(path, old, new, count=1):
    with open(path) as handle:
        text = handle.read()
    found = len(re.findall(old, text, flags=re.M))
    if found != count:
        sys.exit(f"guide: {path}: expected {count} of {old!r}, found {found}")
    with open(path, "w") as handle:
        handle.write(re.sub(old, new, text, flags=re.M))


top = f"{guide}/kratie_ni.v"
edit(top, r"^  \(\* keep \*\) wire +(grant_retry_cw|grant_retry_ccw);$", r"\g<0>", 2)

if kind == "revision":
    admission = f"{guide}/admission.v"
    edit(admission, r"^  output wire        release_error$",
         "  output wire        release_error,\n  output wire        retry_cw_exempt,\n"
         "  output wire        retry_ccw_exempt,\n  output wire        retry_cw_paced_grant,\n"
         "  output wire        retry_ccw_paced_grant")
    for bank, source_bit in (("cw", 1), ("ccw", 2)):
        edit(admission,
             rf"^  retry_grant u_retry_{bank}_grant \(\n    \.eligible       \(eligible_retry_{bank}\),\n"
             rf"    \.slots          \(retry_{bank}_paced_slots\),\n"
             rf"    \.arrivals_ahead \(retry_{bank}_arrivals_ahead\),\n    \.grant          \(grant_retry_{bank}\)\n  \);$",
             f"  wire retry_{bank}_base_grant;\n\n"
             f"  retry_grant u_retry_{bank}_grant (\n    .eligible       (eligible_retry_{bank}),\n"
             f"    .slots          (retry_{bank}_slots),\n    .arrivals_ahead (retry_{bank}_arrivals_ahead),\n"
             f"    .grant          (retry_{bank}_base_grant)\n  );\n\n"
             f"  retry_grant u_retry_{bank}_paced_grant (\n    .eligible       (eligible_retry_{bank}),\n"
             f"    .slots          (retry_threshold[0] ? retry_{bank}_three_free : retry_{bank}_two_free),\n"
             f"    .arrivals_ahead (retry_{bank}_arrivals_ahead),\n    .grant          (retry_{bank}_paced_grant)\n  );\n\n"
             f"  assign grant_retry_{bank} = retry_{bank}_exempt ? retry_{bank}_base_grant : retry_{bank}_paced_grant;\n"
             f"  assign retry_{bank}_exempt = ~retry_paced | oldest_source[{source_bit}];")
    with open(admission) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        if "output wire" in line or "assign grant_retry_" in line:
            continue
        lines[index] = re.sub(r"\bgrant_retry_(cw|ccw)\b", r"grant_retry_\1_taken", line)
    with open(admission, "w") as handle:
        handle.write("\n".join(lines))
    edit(admission, r"^  output wire        release_error,$",
         "  output wire        release_error,\n  input  wire        grant_retry_cw_taken,\n"
         "  input  wire        grant_retry_ccw_taken,")
    wires = ["retry_cw_exempt", "retry_ccw_exempt", "retry_cw_paced_grant", "retry_ccw_paced_grant"]
    edit(top, r"^(  \(\* keep \*\) wire +grant_retry_ccw;)$",
         r"\1\n" + "".join(f"  (* keep *) wire {wire};\n" for wire in wires).rstrip("\n"))
    edit(top, r"^    \.release_error         \(release_error\)$",
         "    .release_error         (release_error),\n" + ",\n".join(f"    .{wire} ({wire})" for wire in wires) +
         ",\n    .grant_retry_cw_taken (grant_retry_cw),\n    .grant_retry_ccw_taken (grant_retry_ccw)")
