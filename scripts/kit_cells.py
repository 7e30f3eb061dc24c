# Kit cell models for netlist simulation

import os
import re
from pathlib import Path

MODEL_NAMES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


def model_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise RuntimeError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not folder.is_dir():
        raise RuntimeError(f"no kit cell models in {folder}")
    return folder


def model_files(names=MODEL_NAMES):
    folder = model_folder()
    files = [folder / name for name in names]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"kit cell models missing: {missing}")
    return files


def clock_gate_model():
    return model_files(["asap7sc7p5t_SEQ_RVT_TT_220101.v"])


def regular_vt_copy(netlist, destination):
    """Write the netlist with LVT and SLVT cells renamed to their RVT twins.

    The kit ships Verilog models for RVT cells only, and the three flavors
    share one function per cell name.
    """
    text = Path(netlist).read_text()
    destination = Path(destination)
    destination.parent.mkdir(parents=True, exist_ok=True)
    destination.write_text(FLAVOR.sub("_ASAP7_75t_R", text))
    return destination
