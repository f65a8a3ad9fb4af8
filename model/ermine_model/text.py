from .core import (DefaultTagWrite, ErrorInject, MacDelete, MacInsert, PortWrite, PrecedenceWrite, PrefixDelete,
                   PrefixInsert, VlanWrite)
from .words import GROUPS


def format_command(command):
    if isinstance(command, PortWrite):
        return f"port_write {command.port:x} {int(command.valid)} {command.tag:04x}"
    if isinstance(command, VlanWrite):
        return f"vlan_write {command.vlan:03x} {int(command.valid)} {command.tag:04x}"
    if isinstance(command, MacInsert):
        return f"mac_insert {command.vlan:03x} {command.mac:012x} {command.tag:04x}"
    if isinstance(command, MacDelete):
        return f"mac_delete {command.vlan:03x} {command.mac:012x}"
    if isinstance(command, PrefixInsert):
        return f"prefix_insert {command.address:08x} {command.length:x} {command.tag:04x}"
    if isinstance(command, PrefixDelete):
        return f"prefix_delete {command.address:08x} {command.length:x}"
    if isinstance(command, PrecedenceWrite):
        return f"precedence {command.value:03x}"
    if isinstance(command, DefaultTagWrite):
        return f"default_tag {command.tag:04x}"
    if isinstance(command, ErrorInject):
        return f"inject {GROUPS.index(command.table)} " + " ".join(f"{bit:x}" for bit in command.bits)
    raise ValueError(f"no text form for {command}")


def parse_command(fields):
    name, values = fields[0], [int(value, 16) for value in fields[1:]]
    if name == "inject":
        return ErrorInject(GROUPS[values[0]], tuple(values[1:]))
    if name in ("port_write", "vlan_write"):
        kind = PortWrite if name == "port_write" else VlanWrite
        return kind(values[0], values[2], bool(values[1]))
    kinds = {"mac_insert": MacInsert, "mac_delete": MacDelete, "prefix_insert": PrefixInsert,
             "prefix_delete": PrefixDelete, "precedence": PrecedenceWrite, "default_tag": DefaultTagWrite}
    if name not in kinds:
        raise ValueError(f"unknown command {name}")
    return kinds[name](*values)
