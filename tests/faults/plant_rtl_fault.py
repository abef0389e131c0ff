#!/usr/bin/env python3
# deliberate RTL bugs for the bench's victim and write-buffer cases: copies rtl/ to DIR/rtl with
# one statement changed, and writes the failure that the bench must report to DIR/says.txt, for
# make bench-faults
import shutil
import sys
from pathlib import Path

FAULTS = {
    "write_buffer_retire": (
        "tl1_bank_write_buffer.sv",
        "assign retire_entry[entry] = retire && (read_pointer == 1'(entry));",
        "assign retire_entry[entry] = retire && ((entry == 0 ? 1'b0 : read_pointer) == 1'(entry));",
        "every retirement also clears the first write-buffer entry",
        ["not drained"],
    ),
    "pending_row": (
        "tl1_tag_fill.sv",
        "if (busy[e] && slot[e] == {victim_set[l*SET_BITS +: SET_BITS], WAY_BITS'(w)}) begin",
        "if (l != 2 && busy[e] && slot[e] == {victim_set[l*SET_BITS +: SET_BITS], WAY_BITS'(w)}) begin",
        "line 2 of a request sees no pending way in its victim set",
        ["a line whose sector waited in fill entry"],
    ),
    "held_tag": (
        "tl1_tag_lookup.sv",
        "assign read_new = tw_valid & (tw_set == read_line_set) & (tw_way == WAY_BITS'(w));",
        "assign read_new = (l != 1) & tw_valid & (tw_set == read_line_set) & (tw_way == WAY_BITS'(w));",
        "line 1 of the read stage misses a tag write in the cycle its tags are captured",
        ["second miss for sector", "cycles behind an allocation"],
    ),
    "partner_word": (
        "tl1_tag_alloc.sv",
        "end else if (tw_valid && tw_set == set[l*SET_BITS +: SET_BITS] && tw_way == WAY_BITS'(w)) begin",
        "end else if (tw_valid && (l == 2 || tw_set == set[l*SET_BITS +: SET_BITS]) && tw_way == WAY_BITS'(w)) begin",
        "line 2's held tags take every tag write of their way, whatever its set",
        ["reading back four sets"],
    ),
}

name, out = sys.argv[1], Path(sys.argv[2])
if name not in FAULTS:
    sys.exit(f"unknown fault {name}; known: {', '.join(FAULTS)}")
file, old, new, what, says = FAULTS[name]
shutil.rmtree(out / "rtl", ignore_errors=True)
shutil.copytree("rtl", out / "rtl")
path = out / "rtl" / file
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"{path}: the statement to change is not found exactly once")
path.write_text(text.replace(old, new))
(out / "says.txt").write_text("".join(f"{line}\n" for line in says))
print(f"{path}: {what}")
