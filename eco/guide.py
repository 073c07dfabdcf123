#!/usr/bin/env python3
"""Guide copy of the RTL for the netlist patch.

The retry grant wires are kept, so that synthesis names them in both the base and the revision. In the
revision's copy each grant is written as a choice between the base's grant, where the head is exempt, and the
paced grant, whose select and paced term are kept too. The choice is the revised expression with the slot
select moved out of flag_at, so the two are equal in every state. The copy is read only by the patch finder,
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
edit(top, r"^( *)wire( +)(grant_retry_cw|grant_retry_ccw);", r"\1(* keep *) wire\2\3;", 2)

if kind == "revision":
    admission = f"{guide}/admission.v"
    edit(admission, r"^  output wire        release_error$",
         "  output wire        release_error,\n  output wire        retry_cw_exempt,\n"
         "  output wire        retry_ccw_exempt,\n  output wire        retry_cw_paced_grant,\n"
         "  output wire        retry_ccw_paced_grant")
    for bank, source_bit in (("cw", 1), ("ccw", 2)):
        edit(admission,
             rf"^  assign grant_retry_{bank} = eligible_retry_{bank} & flag_at\({{1'b0, retry_{bank}_paced_slots}}, "
             rf"retry_{bank}_arrivals_ahead\);$",
             f"  assign grant_retry_{bank} = retry_{bank}_exempt ? eligible_retry_{bank} & flag_at({{1'b0, "
             f"retry_{bank}_slots}}, retry_{bank}_arrivals_ahead) : retry_{bank}_paced_grant;\n"
             f"  assign retry_{bank}_exempt = ~retry_paced | oldest_source[{source_bit}];\n"
             f"  assign retry_{bank}_paced_grant = eligible_retry_{bank} & flag_at({{1'b0, retry_threshold[0] ? "
             f"retry_{bank}_three_free : retry_{bank}_two_free}}, retry_{bank}_arrivals_ahead);")
    wires = ["retry_cw_exempt", "retry_ccw_exempt", "retry_cw_paced_grant", "retry_ccw_paced_grant"]
    edit(top, r"^(  \(\* keep \*\) wire +grant_retry_ccw;)$",
         r"\1\n" + "".join(f"  (* keep *) wire {wire};\n" for wire in wires).rstrip("\n"))
    edit(top, r"^    \.release_error         \(release_error\)$",
         "    .release_error         (release_error),\n" + ",\n".join(f"    .{wire} ({wire})" for wire in wires))
