import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(value):
    return f"{float(value) * factor:.6g}"


section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {scaled(fields[2])}\n"
        elif section == "*CAP" and len(fields) >= 3:
            line = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"
        out.write(line)
print(f"{target}: every capacitance of {source} times {factor:g}")
