import sys

source, change, target = sys.argv[1:4]
text = open(source).read()

# a_odd is the writer's survivor; repeat drops the read that a frozen capture repeats
changes = {
    "a_odd": ("assign writer_write[bank] = writer_b || (writer_a && !a_odd);",
              "assign writer_write[bank] = writer_b || writer_a;"),
    "repeat": ("(read_valid && held_slots[SLOT]);", "1'b0;"),
}
if change not in changes:
    sys.exit(f"unknown change {change}")
old, new = changes[change]
if text.count(old) != 1:
    sys.exit(f"'{old}' not found once in {source}")
open(target, "w").write(text.replace(old, new))
