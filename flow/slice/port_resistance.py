"""Resistance between each port of the slice and the cells on its net, read from the slice's SPEF."""
import collections
import heapq
import re
import sys

LIMIT_OHM = 300.0


def read_spef(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    names = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("*NAME_MAP"):
        index += 1
    if index == len(lines):
        sys.exit(f"{path}: no name map")
    index += 1
    while lines[index].startswith("*"):
        key, value = lines[index].split(None, 1)
        names[key] = value.strip()
        index += 1

    def unmap(token):
        match = re.match(r"(\*\d+)(.*)", token)
        if not match:
            return token
        return names.get(match.group(1), match.group(1)) + match.group(2)

    nets = []
    while index < len(lines):
        if not lines[index].startswith("*D_NET"):
            index += 1
            continue
        fields = lines[index].split()
        net = {"name": unmap(fields[1]), "cap_ff": float(fields[2]) * 1000, "ports": [], "pins": [], "res": []}
        section = None
        index += 1
        while not lines[index].startswith("*END"):
            line = lines[index]
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif section == "conn" and line.startswith("*P"):
                net["ports"].append((unmap(line.split()[1]), line.split()[2]))
            elif section == "conn" and line.startswith("*I"):
                net["pins"].append(unmap(line.split()[1]))
            elif section == "res" and line.strip():
                fields = line.split()
                net["res"].append((unmap(fields[1]), unmap(fields[2]), float(fields[3])))
            index += 1
        nets.append(net)
        index += 1
    return nets


def farthest_pin(net, port):
    graph = collections.defaultdict(list)
    for node_a, node_b, ohm in net["res"]:
        graph[node_a].append((node_b, ohm))
        graph[node_b].append((node_a, ohm))
    distance = {port: 0.0}
    queue = [(0.0, port)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, float("inf")):
            continue
        for other, ohm in graph[node]:
            if here + ohm < distance.get(other, float("inf")):
                distance[other] = here + ohm
                heapq.heappush(queue, (here + ohm, other))
    worst = (0.0, "")
    for pin in net["pins"]:
        if pin not in distance:
            sys.exit(f"{net['name']}: pin {pin} is not reached from port {port}")
        worst = max(worst, (distance[pin], pin))
    return worst


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_resistance.py SPEF REPORT")
    rows = []
    for net in read_spef(sys.argv[1]):
        for port, direction in net["ports"]:
            ohm, pin = farthest_pin(net, port)
            rows.append((ohm, port, direction, net["cap_ff"], pin, len(net["pins"])))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no port nets")
    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > LIMIT_OHM]
    with open(sys.argv[2], "w") as report:
        report.write(f"ports {len(rows)}\n")
        report.write(f"largest_ohm {rows[0][0]:.1f} {rows[0][1]}\n")
        report.write(f"over_{LIMIT_OHM:.0f}_ohm {len(over)}\n")
        report.write(f"over_1000_ohm {sum(1 for row in rows if row[0] > 1000)}\n")
        for ohm, port, direction, cap_ff, pin, pins in rows[:20]:
            report.write(f"{port:20s} {direction}  {ohm:7.1f} ohm  {cap_ff:6.2f} fF  {pins:2d} pins  {pin}\n")
    print(open(sys.argv[2]).read(), end="")


if __name__ == "__main__":
    main()
