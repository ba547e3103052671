import sys
from pathlib import Path

SHAPES = {"m18": (1024, 18), "m9": (2048, 9), "m4": (4096, 4), "m2": (8192, 2), "m1": (16384, 1),
          "mt": (1024, 18)}

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for index, (name, (depth, width)) in enumerate(SHAPES.items()):
    state = 0x9E3779B9 ^ index
    lines = []
    for _ in range(depth):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        value = (state >> 3) ^ (state << 7)
        lines.append(f"{value & ((1 << width) - 1):0{(width + 3) // 4}x}")
    (out / f"{name}.hex").write_text("\n".join(lines) + "\n")
