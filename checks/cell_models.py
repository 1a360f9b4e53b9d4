import os
import re

SOURCES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("R", "L", "SL")
PHYSICAL = ["TAPCELL", "FILLERxp5", "FILLER"] + [f"DECAPx{size}" for size in (1, 2, 4, 6, 10)]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\s*$", re.MULTILINE | re.DOTALL)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.MULTILINE)


def write(path):
    """The kit's RVT models, copied for LVT and SLVT, with physical cells as
    empty modules. Flop outputs get 10 ps so that a clock tree without delays
    never races the data in a run without specify paths."""
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    texts = []
    for source in SOURCES:
        [name] = [entry for entry in os.listdir(folder) if entry.startswith(f"asap7sc7p5t_{source}_RVT_")]
        with open(os.path.join(folder, name)) as file:
            text = file.read()
        if source == "SEQ":
            text = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, ", text)
        texts.append(text)
    rvt = "\n".join(texts)
    primitives = {}
    for block in PRIMITIVE.findall(rvt):
        primitives.setdefault(block.split()[1], block)
    modules = PRIMITIVE.sub("", rvt)
    with open(path, "w") as file:
        file.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            file.write(modules.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                       .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            for cell in PHYSICAL:
                file.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    return path


if __name__ == "__main__":
    import sys
    write(sys.argv[1])
