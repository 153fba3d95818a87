# Serializer registers moved onto the clock root

import re
import sys

ROOT_PIN = "( u_clock_reset.u_clock_mux.u_output_select.u_cell Y )"
MOVED = re.compile(r"\( (u_core\.u_packer\.ser_\S+) CLK \)")


def main(source, target):
    with open(source) as stream:
        lines = stream.read().split("\n")
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    end = next(number for number, line in enumerate(lines) if line.startswith("END NETS"))

    # Gather the net statements
    statements = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []

    # Move serializer clock pins
    moved = []
    for statement in statements:
        text = "\n".join(statement)
        if ROOT_PIN in text:
            continue
        found = MOVED.findall(text)
        if found:
            moved += found
            statement[:] = MOVED.sub("", text).split("\n")
    if not moved:
        sys.exit("no serializer register clock pin was found")
    added = " ".join(f"( {name} CLK )" for name in moved)
    for statement in statements:
        text = "\n".join(statement)
        if ROOT_PIN in text:
            statement[:] = text.replace(ROOT_PIN, f"{ROOT_PIN} {added}", 1).split("\n")
            break
    else:
        sys.exit("the clock root net was not found")
    body = [line for statement in statements for line in statement]
    with open(target, "w") as stream:
        stream.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"early_clock: moved {len(moved)} serializer register clock pins onto the clock root")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
