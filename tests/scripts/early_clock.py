# Clock pins moved onto the clock root

import re
import sys

ROOT_PIN = "( u_clock_reset.u_clock_mux.u_output_select.u_cell Y )"
SERIALIZER = re.compile(r"\( (u_core\.u_packer\.ser_\S+) CLK \)")
SRAM = re.compile(r"^\s*- (\S+) fakeram\S* ")


def main(source, target, group):
    with open(source) as stream:
        lines = stream.read().split("\n")
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    end = next(number for number, line in enumerate(lines) if line.startswith("END NETS"))

    # Choose the pins to move: every serializer register, or the first SRAM
    if group == "serializer":
        moved_pin = SERIALIZER
    elif group == "sram":
        srams = [found.group(1) for found in map(SRAM.match, lines[:start]) if found]
        if not srams:
            sys.exit("the layout has no SRAM")
        moved_pin = re.compile(r"\( (" + re.escape(srams[0]) + r") clk \)")
    else:
        sys.exit(f"unknown group {group}, use serializer or sram")

    # Gather the net statements
    statements = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []

    # Move the clock pins
    moved = []
    for statement in statements:
        text = "\n".join(statement)
        if ROOT_PIN in text:
            continue
        found = moved_pin.findall(text)
        if found:
            moved += found
            statement[:] = moved_pin.sub("", text).split("\n")
    if not moved:
        sys.exit(f"no {group} clock pin was found")
    pin_name = "CLK" if group == "serializer" else "clk"
    added = " ".join(f"( {name} {pin_name} )" for name in moved)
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
    print(f"early_clock: moved {len(moved)} {group} clock pins onto the clock root: {' '.join(moved)}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "serializer")
