"""Turns an output port of a flat netlist into an internal wire, for eqcheck."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", text[:header_end])
header = re.sub(r",\s*$", "", header.rstrip())
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:], count=1)
sys.stdout.write(header + body)
