import argparse
import fnmatch
import re
import sys


def fail(message):
    sys.exit(f"FAIL: {message}")


def spaced(net):
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def module_header(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"module {top} not found")
    return header


def remove_port(text, top, port):
    header = module_header(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"{port} is not a port of {top}")
    names.remove(port)
    text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1) :]

    # the port stays as a wire, so that its drivers and readers keep their nets
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        fail(f"{count} declarations of output {port}")
    return text


def add_output(text, top, port, expression):
    header = module_header(text, top)
    text = text[: header.end(1)] + f",\n    {port}" + text[header.end(1) :]
    body = module_header(text, top).end()
    end = text.index("endmodule", body)
    text = text[:end] + f"  assign {port} = {expression};\n" + text[end:]
    return text[:body] + f"\n  output {port};" + text[body:]


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)


def cut(text, top, group, names, cells, keep):
    found = []
    for match in INSTANCE.finditer(text):
        if fnmatch.fnmatchcase(match.group(1), cells) and fnmatch.fnmatchcase(match.group(2).lstrip("\\"), names):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S))
            if not {"Y", keep} <= set(pins):
                fail(f"{match.group(2)} lacks pin Y or {keep}")
            found.append((match, pins))
    if not found:
        fail(f"no {cells} named {names}")

    # each copy passes its clock straight through
    for match, pins in reversed(found):
        text = text[: match.start()] + f"  assign {spaced(pins['Y'])} = {spaced(pins[keep])};" + text[match.end() :]

    # every other pin becomes two outputs, the and and the or over all copies,
    # which equal the pin of a single cell in the other design only if each copy does
    others = sorted(set(found[0][1]) - {"Y", keep})
    for match, pins in found:
        if sorted(set(pins) - {"Y", keep}) != others:
            fail(f"{match.group(2)} has pins unlike those of {found[0][0].group(2)}")
    for pin in others:
        nets = [spaced(pins[pin]) for _, pins in found]
        text = add_output(text, top, f"eq_{group}_{pin}_all", " & ".join(nets))
        text = add_output(text, top, f"eq_{group}_{pin}_any", " | ".join(nets))
    return text, len(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--cut", action="append", default=[], metavar="GROUP:INSTANCES:CELLS:PIN")
    options = parser.parse_args()

    with open(options.source) as file:
        text = file.read()
    for port in options.remove_port:
        text = remove_port(text, options.top, port)
    for item in options.cut:
        group, names, cells, keep = item.split(":")
        text, count = cut(text, options.top, group, names, cells, keep)
        print(f"{options.copy}: {group} cut at {count} cells")
    with open(options.copy, "w") as file:
        file.write(text)


main()
