import re

from figures import CannotRun


# Ports of a module, in ANSI (RTL) or non-ANSI (netlist) style, as
# [(direction, width, name)]. Only scalars and packed [N:0] vectors occur at
# the top.
def module_ports(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise CannotRun(f"{path} has no module {top}")
    # An ANSI header holds the declarations. Otherwise they lead the body,
    # ahead of the first instance.
    header_end = text.index(";", start.end())
    body = text[start.end():header_end]
    if not re.search(r"\b(input|output)\b", body):
        end = text.find("endmodule", start.end())
        statements = text[header_end + 1:end].split(";")
        declarations = []
        for statement in statements:
            if not re.match(r"\s*(input|output|inout|wire)\b", statement):
                break
            declarations.append(statement)
        body = ";".join(declarations) + ";"
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;,)]+)", body):
        direction, _, high, low, names = match.groups()
        if low not in (None, "0"):
            raise CannotRun(f"port range [{high}:{low}] in {top} is not [N:0]")
        width = int(high) + 1 if high else 1
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise CannotRun(f"unreadable port declaration in {top}: {match.group(0).strip()[:80]}")
            ports.append((direction, width, name))
    if not ports:
        raise CannotRun(f"module {top} in {path} declares no ports")
    return ports
