import re
import sys

# a copy of a routed DEF in which the net of bit 2's buffer output runs on M4 straight across the
# middle of that bit's ladder
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
ties = re.findall(r"\n    - (\S+) [^;]*\( u_registers\.u_revision_field\.g_bit\\\[2\\\]\.u_(?:high H|low L) \)", nets)
xs, ys = [], []
for statement in nets.split("\n    - ")[1:]:
    if statement.split()[0] not in ties:
        continue
    for x, y in re.findall(r"\( (-?\d+) (-?\d+)", statement):
        xs.append(int(x))
        ys.append(int(y))
if not xs:
    sys.exit(f"{source} has no ladder of bit 2")
y = 12 + 48 * round(((min(ys) + max(ys)) / 2 - 12) / 48)
crossing = f"NEW M4 ( {min(xs) - 200} {y} ) ( {max(xs) + 200} {y} )"

start = text.index("\nNETS")
match = re.search(r"\n    - (\S+) [^;]*\( u_registers\.u_revision_field\.g_bit\\\[2\\\]\.u_buffer Y \)[^;]*;", text[start:])
if not match:
    sys.exit(f"{source} has no net on the buffer of bit 2")
statement = match.group(0)
if "+ ROUTED" in statement:
    changed = statement[:-1].rstrip() + f"\n      {crossing} ;"
else:
    changed = statement[:-1].rstrip() + f"\n      + ROUTED {crossing[4:]} ;"
text = text[:start] + text[start:].replace(statement, changed, 1)
open(target, "w").write(text)
print(f"net {match.group(1)} runs on M4 at y {y} across bit 2's ladder")
