"""deliberate test bug: the first used spare cell of release 3.1's list has its first listed pin moved back to its group's tie"""
import re

DEF = "build/m31/final/lungfish_ura.def"
USED = "build/m31/metal_eco/spares_used.txt"

entry = next(line.split() for line in open(USED) if line.strip() and not line.startswith("#"))
cell, pin, net = entry[0], *entry[4].split("=", 1)
group = re.match(r"(spare_\d+)_", cell).group(1)
text = open(DEF).read()
token = "( %s %s )" % (cell, pin)
assert token in text, token
text = text.replace(" " + token, "", 1)
tie_net = re.search(r"^ *- (%s_low) " % group, text, re.M)
assert tie_net, group
start = tie_net.end()
text = text[:start] + token + " " + text[start:]
open(DEF, "w").write(text)
print("moved %s/%s from %s to %s" % (cell, pin, net, tie_net.group(1)))
