import collections
import re
import sys
from pathlib import Path

WAYS_PER_SRAM = 2
WAY_BITS = 64


def layout(gds):
    import klayout.db as db

    design = db.Layout()
    design.read(str(gds))
    tops = design.top_cells()
    print(f"gds: top cells {', '.join(cell.name for cell in tops)}, database unit {design.dbu} um")
    top = tops[0]
    placed = collections.Counter(design.cell(instance.cell_index).name for instance in top.each_inst())
    for name in sorted(cell.name for cell in design.each_cell() if "fakeram" in cell.name):
        print(f"gds: cell {name}, {placed.get(name, 0)} instances in {top.name}")
    if not any("fakeram7_256x256" in cell.name for cell in design.each_cell()):
        print("gds: no cell fakeram7_256x256")
    box = top.dbbox()
    print(f"gds: {top.name} extent ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}), {box.width():g} by {box.height():g} um")


def chains(scan_chains, flops):
    present = {line.split("/", 1)[1] for line in Path(flops).read_text().split() if line}
    print(f"netlist: {len(present)} SDFH cells read by Yosys")
    chain = None
    members = collections.defaultdict(list)
    stated = {}
    for line in Path(scan_chains).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        if line.startswith("chain "):
            fields = line.split()
            chain = int(fields[1])
            stated[chain] = (fields[2], int(fields[5]))
            continue
        members[chain].append(line.strip())
    listed = [name for chain in members for name in members[chain]]
    missing = [name for name in listed if name not in present]
    twice = [name for name, count in collections.Counter(listed).items() if count > 1]
    unchained = present - set(listed)
    lengths = [len(members[chain]) for chain in sorted(members)]
    wrong = [chain for chain in stated if stated[chain][1] != len(members[chain])]
    print(f"netlist: {len(stated)} chains in scan_chains.txt, lengths {min(lengths)} to {max(lengths)}, {len(listed)} members, "
          f"{len(wrong)} chains whose member count differs from the stated length")
    clocks = collections.Counter(stated[chain][0] for chain in stated)
    print("netlist: chains by clock " + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())))
    print(f"netlist: {len(missing)} members not in the netlist, {len(twice)} listed twice, {len(unchained)} SDFH cells on no chain")
    for name in (missing + twice + sorted(unchained))[:10]:
        print(f"netlist: chain member mismatch {name}")


def instances(netlist):
    # instance name and pin connections of each cell of the flat netlist
    text = Path(netlist).read_text()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
            pins[pin.group(1)] = [net.strip().lstrip("\\").strip() for net in pin.group(2).strip("{} \n").split(",")]
        yield cell, name.lstrip("\\"), pins


def way_map(netlist, rtl):
    # which SRAM bit each way register of a lookup unit takes, through buffers
    sram_bit = {}
    buffers = {}
    registers = []
    for cell, name, pins in instances(netlist):
        if cell == "fakeram_256x128":
            macro = re.fullmatch(r"u_lookup(\d)\.u_sram(\d)\.u_macro", name)
            if not macro:
                print(f"waymap: SRAM instance {name} outside the lookup units")
                continue
            for bit, net in enumerate(reversed(pins["rd_out"])):
                sram_bit[net] = (int(macro.group(1)), int(macro.group(2)), bit)
        elif cell.startswith("BUF") or cell.startswith("HB"):
            # the clock tree's dummy loads drive nothing
            if "Y" in pins:
                buffers[pins["Y"][0]] = pins["A"][0]
        else:
            register = re.fullmatch(r"u_lookup(\d)\.g_channel\[(\d)\]\.g_way\[(\d)\]\.way_q\[(\d+)\]\$\S*", name)
            if register and "D" in pins:
                registers.append((tuple(int(group) for group in register.groups()), pins["D"][0]))
    macros = sorted({(bank, sram) for bank, sram, bit in sram_bit.values()})
    print(f"waymap: {len(macros)} SRAM instances {', '.join(f'u_lookup{bank}/u_sram{sram}' for bank, sram in macros)}")

    found = collections.defaultdict(set)
    wrong = 0
    for (bank, channel, half, bit), net in registers:
        while net not in sram_bit and net in buffers:
            net = buffers[net]
        if net not in sram_bit:
            print(f"waymap: u_lookup{bank} way {WAYS_PER_SRAM * channel + half} bit {bit} not fed by an SRAM")
            wrong += 1
            continue
        source = sram_bit[net]
        found[source[:2] + (WAYS_PER_SRAM * channel + half,)].add(source[2])
        if source != (bank, channel, half * WAY_BITS + bit):
            print(f"waymap: u_lookup{bank} way {WAYS_PER_SRAM * channel + half} bit {bit} from u_lookup{source[0]}/u_sram{source[1]} bit {source[2]}")
            wrong += 1
    print(f"waymap: {len(registers)} way registers traced to their SRAM bit, {wrong} not at the bit of the stated map")
    for bank, sram in macros:
        ranges = []
        for way in sorted(way for b, s, way in found if (b, s) == (bank, sram)):
            bits = found[(bank, sram, way)]
            ranges.append(f"way {way} bits {max(bits)}:{min(bits)} ({len(bits)})")
        print(f"waymap: u_lookup{bank}/u_sram{sram} " + ", ".join(ranges))

    # bank and row from the line address, in the RTL
    source = {path.name: path.read_text() for path in Path(rtl).glob("*.sv")}
    statements = [
        ("snoop_filter.sv", r"\.req_head_line\s*\(req_head_line\[45:6\]\)", "the line held from LA[45:6]"),
        ("sf_arbiter.sv", r"op_r\.bank\s*=\s*entry_line\[e\]\[0\];", "bank = line bit 0 = LA[6]"),
        ("sf_arbiter.sv", r"op_r\.set\s*=\s*entry_line\[e\]\[8:1\];", "row = line bits 8:1 = LA[14:7]"),
        ("snoop_filter.sv", r"sf_lookup u_lookup0 \([^;]*\.read_enable\s*\(read_valid & ~read_bank\)", "u_lookup0 reads bank 0"),
        ("snoop_filter.sv", r"sf_lookup u_lookup1 \([^;]*\.read_enable\s*\(read_valid & read_bank\)", "u_lookup1 reads bank 1"),
        ("sf_lookup.sv", r"sram_address\s*=\s*init_active \? init_row : \(write_enable \? write_set : read_set\);", "SRAM row = set"),
        ("sf_lookup.sv", r"assign read_way = read_row;", "way w in read_row[64w+63:64w]"),
    ]
    for sram in range(4):
        statements.append(("sf_lookup.sv", rf"u_sram{sram} \([^;]*\.read_data\s*\(read_row\[{128 * sram + 127}:{128 * sram}\]\)",
                           f"u_sram{sram} holds read_row[{128 * sram + 127}:{128 * sram}], ways {2 * sram} and {2 * sram + 1}"))
    for file, pattern, meaning in statements:
        state = "found" if re.search(pattern, source.get(file, "")) else "NOT FOUND"
        print(f"waymap: rtl {file}: {meaning}, {state}")

GROUPS = (
    ("north in", ("req_valid", "req_flit", "srsp_valid", "srsp_flit", "snp_credit", "cmp_credit")),
    ("north out", ("req_credit", "srsp_credit", "snp_valid", "snp_flit", "cmp_valid", "cmp_flit")),
    ("ring in", ("ring_in_data", "ring_in_side")),
    ("ring out", ("ring_out_data", "ring_out_side")),
    ("ahb in", ("hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata")),
    ("ahb out", ("hrdata", "hreadyout", "hresp", "err_irq")),
    ("async in", ("mesh_rst_n", "slice_id")),
)
MEASURES = {"output": ("earliest arrival", "latest arrival"), "input": ("setup slack", "hold slack")}


def group(port):
    base = port.split("[", 1)[0]
    for name, members in GROUPS:
        if base in members:
            return name
    return "other"


def figures(file):
    found = {}
    for line in Path(file).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[1] not in MEASURES:
            raise SystemExit(f"ports: unparsed line in {file}: {line}")
        found[fields[0]] = (fields[1], fields[2:])
    return found


# Each figure of the model against the block's, signed so that a positive error is optimistic for the
# parent: a larger slack, a later earliest arrival or an earlier latest arrival.
def ports(corner, label, judged, optimistic, pessimistic, block_file, model_file, unjudged_groups=""):
    block = figures(block_file)
    model = figures(model_file)
    judged = judged.split(",")
    optimistic = float(optimistic)
    pessimistic = float(pessimistic)
    errors = collections.defaultdict(list)
    problems = []
    for port in sorted(set(block) | set(model)):
        if port not in block or port not in model:
            problems.append(f"{port} only in the {'block' if port in block else 'model'}")
            continue
        kind, values = block[port]
        if model[port][0] != kind:
            problems.append(f"{port} is an {kind} in the block and an {model[port][0]} in the model")
            continue
        for measure, ours, theirs in zip(MEASURES[kind], model[port][1], values):
            if (ours == "none") != (theirs == "none"):
                problems.append(f"{port} {measure}: {ours} in the model, {theirs} in the block")
                continue
            if ours == "none":
                continue
            error = float(ours) - float(theirs)
            if measure == "latest arrival":
                error = -error
            errors[(group(port), measure)].append((error, port))
    bad = {"optimistic": 0, "pessimistic": 0}
    for (name, measure), entries in sorted(errors.items()):
        entries.sort()
        median = entries[len(entries) // 2][0]
        note = "" if measure.split()[0] in judged and name not in unjudged_groups.split(",") else ", not judged"
        print(f"ports {corner}: {label}, {name} {measure}: {len(entries)} ports, most optimistic {entries[-1][0]:.1f} ({entries[-1][1]}),"
              f" most pessimistic {entries[0][0]:.1f} ({entries[0][1]}), median {median:.1f}{note}")
        if note:
            continue
        bad["optimistic"] += sum(1 for error, _ in entries if error > optimistic)
        bad["pessimistic"] += sum(1 for error, _ in entries if error < -pessimistic)
    for problem in problems:
        print(f"ports {corner}: {label}, {problem}")
    print(f"ports {corner}: {label}, {bad['optimistic']} figures optimistic by more than {optimistic:g} ps,"
          f" {bad['pessimistic']} pessimistic by more than {pessimistic:g} ps, {len(problems)} ports unmatched")
    if bad["optimistic"] or bad["pessimistic"] or problems:
        raise SystemExit(1)


if __name__ == "__main__":
    step, *arguments = sys.argv[1:]
    {"gds": layout, "chains": chains, "waymap": way_map, "ports": ports}[step](*arguments)
