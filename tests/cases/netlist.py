"""Rewiring of gate-level netlist pins for the deliberate test bugs of this folder."""
import re
import sys

FINAL_NETLIST = "build/flow/final/lungfish_ura.v"


def instance_span(text, name):
    written = "\\" + name if re.search(r"[^\w]", name) else name
    start = text.find(" %s " % written)
    if start < 0:
        sys.exit("no instance %s in the netlist" % name)
    return start, text.index(");", start) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\.%s\((.*?)\)[,)]" % pin).search(text, start, end)
    if not match:
        sys.exit("instance %s has no pin %s" % (name, pin))
    return match


def connect(text, name, pin, net):
    """Connects a pin of an instance to a net, and gives back the net it leaves."""
    match = pin_net(text, name, pin)
    print("%s  .%s(%s)  ->  .%s(%s)" % (name, pin, match.group(1), pin, net))
    return text[:match.start(1)] + net + text[match.end(1):], match.group(1)


def edit(path, change):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))
