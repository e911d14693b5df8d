# Output pins of cell and memory models

import re

# The memories' read ports, whose models are not read here
MEMORY_OUTPUTS = {"fakeram7_256x256": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}


def model_outputs(paths):
    """Map each module of the Verilog model files to the names of its output pins."""
    outputs = {name: set(pins) for name, pins in MEMORY_OUTPUTS.items()}
    for path in paths:
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(.*);", line)
            if found and module:
                outputs[module].update(pin.strip() for pin in found.group(1).split(","))
    return outputs
