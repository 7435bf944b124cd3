import gzip
import re
from pathlib import Path


class ReadError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_lef_masters(paths):
    """class and size in um of every macro and site in the LEF files; sites have the class SITE"""
    masters = {}
    for path in paths:
        with open_text(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not size:
                raise ReadError(f"{path}: site {name} has no SIZE")
            masters[name] = {"class": "SITE", "width": float(size.group(1)), "height": float(size.group(2))}
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            kind = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body, re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not kind or not size:
                raise ReadError(f"{path}: macro {name} has no CLASS or SIZE")
            outputs = set(re.findall(r"^\s*PIN\s+(\S+)\s*$(?:(?!^\s*END\s).)*?^\s*DIRECTION\s+OUTPUT\b", body,
                                     re.MULTILINE | re.DOTALL))
            pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.MULTILINE))
            masters[name] = {"class": " ".join(kind.group(1).split()), "pins": pins, "outputs": outputs,
                             "width": float(size.group(1)), "height": float(size.group(2))}
    if not masters:
        raise ReadError("no macro in the LEF files")
    return masters


def read_def_components(path):
    """units, die, row boxes and the (instance, master) pairs of a DEF"""
    units = None
    die = None
    rows = []
    components = []
    declared = None
    pending = ""
    inside = False
    with open_text(path) as layout:
        for line in layout:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    continue
                pending += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", pending)
                if not match:
                    raise ReadError(f"{path}: unparsed component: {pending.strip()[:80]}")
                components.append((match.group(1), match.group(2)))
                pending = ""
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ReadError(f"{path}: die area is not a rectangle")
                die = numbers
            elif line.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
                if not match:
                    raise ReadError(f"{path}: unparsed row: {line.strip()}")
                rows.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
    if units is None or die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    if declared is None or inside or pending:
        raise ReadError(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        raise ReadError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return {"units": units, "die": die, "rows": rows, "components": components}


def read_netlist_instances(path, masters):
    """(instance, master) pairs of a flat structural Verilog netlist whose cells are all in masters"""
    instances = []
    with open_text(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.MULTILINE)
    if len(modules) != 1:
        raise ReadError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    body = re.sub(r"//[^\n]*", "", body)
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0",
                                     "supply1", "tri", "reg"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", statement)
        if not match:
            if words[0].startswith("endmodule"):
                continue
            raise ReadError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        master = match.group(1)
        if master not in masters:
            raise ReadError(f"{path}: instance {match.group(2)} of {master}, which no LEF holds")
        instances.append((match.group(2), master))
    if not instances:
        raise ReadError(f"{path}: no instance")
    return instances


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist_connections(path):
    """ports, instances with their pin nets, and plain assigns of a flat structural Verilog netlist"""
    with open_text(path) as netlist:
        text = netlist.read()
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    body = re.sub(r"//[^\n]*", "", body)
    ports = {}
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "wire", "endmodule", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.DOTALL)
            for name in match.group(4).split(","):
                name = net_name(name)
                if match.group(2) is None:
                    ports[name] = match.group(1)
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            continue
        if words[0] == "assign":
            match = re.match(r"\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", statement)
            if not match:
                raise ReadError(f"{path}: unparsed assign: {' '.join(words)[:80]}")
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not match:
            if words[0].startswith("endmodule"):
                continue
            raise ReadError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if not ports or not instances:
        raise ReadError(f"{path}: no ports or no instances")
    return ports, instances, assigns
