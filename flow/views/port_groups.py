# PORT GROUPS OF THE INTEGRATION NOTES
GROUPS = [
    ("home agent in", "in", ("ha_req_",)),
    ("home agent out", "out", ("ha_rsp_", "ha_fill_")),
    ("memory controller in", "in", ("mc_",)),
    ("memory controller out", "out", ("mc_",)),
    ("mesh in", "in", ("mesh_",)),
    ("mesh out", "out", ("mesh_",)),
    ("ring in", "in", ("ring_in_",)),
    ("ring out", "out", ("ring_out_",)),
    ("scan in", "in", ("scan_in", "scan_en")),
    ("scan out", "out", ("scan_out",)),
    ("resets", "in", ("core_rst_n", "ring_rst_n")),
]

NAMES = [name for name, _, _ in GROUPS]


class GroupError(Exception):
    pass


def group_of(port, direction):
    # A port in no group is an error, so that a new port is never left out of the tables.
    for name, side, prefixes in GROUPS:
        if side == direction and port.startswith(prefixes):
            return name
    raise GroupError(f"port {port} ({direction}) is in no group")
