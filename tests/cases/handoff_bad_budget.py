#!/usr/bin/env python3
"""Lane budget that takes 300 ps more outside for the texel inputs"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pattern = r"^(set_input_delay -clock clk -max )([\d.]+)( \[get_ports \{texel_valid )"
damaged, count = re.subn(pattern, lambda match: f"{match[1]}{float(match[2]) + 300:.1f}{match[3]}", text,
                         flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: no texel input delay")
path.write_text(damaged)
print(f"{path.name}: texel inputs' -max raised by 300 ps")
