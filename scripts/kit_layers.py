# ---------------------------------------------------------------------------
# kit_layers.py  GDS layer names from the kit's KLayout files
# ---------------------------------------------------------------------------

import re
import xml.etree.ElementTree as ElementTree

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


class LayerNames:
    def __init__(self, paths=()):
        self.names = {}
        for path in paths:
            if path.endswith(".lyp"):
                self.read_properties(path)
            elif path.endswith(".lyt"):
                self.read_technology(path)
            else:
                raise ValueError(f"{path}: not a .lyp or .lyt file")
        self.keys = {name: key for key, name in self.names.items()}

    # Layer properties: "19 / 251 M1 pin"
    def read_properties(self, path):
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            source = properties.findtext("source") or ""
            match = re.match(r"\s*(\d+)/(\d+)@", source)
            words = (properties.findtext("name") or "").split()
            if not match or len(words) < 4 or words[1] != "/":
                continue
            key = (int(match.group(1)), int(match.group(2)))
            words = words[3:]
            suffix = ""
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                suffix = PURPOSES[words.pop().lower()]
            self.names.setdefault(key, "_".join(words) + suffix)

    # Technology's LEF/DEF map: 'M1.PIN : 19/251'
    def read_technology(self, path):
        for text in ElementTree.parse(path).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
                self.names.setdefault((int(layer), int(datatype)), name)

    def name(self, key):
        return self.names.get(key, f"{key[0]}/{key[1]}")

    # A kit name or a layer/datatype pair
    def key(self, name):
        if name in self.keys:
            return self.keys[name]
        match = re.fullmatch(r"(\d+)/(\d+)", name)
        if match:
            return (int(match.group(1)), int(match.group(2)))
        raise KeyError(name)
