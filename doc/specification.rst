=============
Specification
=============

The design
==========

The image resolves a 16-bit group tag for every packet of a campus access switch with 24 multigigabit
(2.5 Gb/s) and 24 gigabit ports. Minimum frames on all ports give 125.0 Mpps. For each packet the switch
chip sends a descriptor (ingress port, VLAN, source MAC, source IPv4 and a sequence number), and the
image returns one result with the tag, in descriptor order, within 2 us of the descriptor's arrival.

The device is split into two identical sides. Side A is the left side of the die and side B the right side.
Each side has a descriptor link from the switch chip (13 LVDS data pairs and a forwarded clock) and a result
link back to it (4 data pairs and a clock), and carries the packets of half the switch's ports. The link
formats and the protocol seen at the pins are defined in the interface document.

Each descriptor link feeds its own lookup lane in a 75 MHz core. A lane is a fixed-latency pipeline that
issues at most one lookup per core cycle. Its results leave in the order the descriptors arrived, without a
reorder buffer. The tag comes from four binding sources, read by each lookup at fixed pipeline stages:

=========  ===============================================================  ==================
Source     Key                                                              Size
=========  ===============================================================  ==================
port       ingress port                                                     48 entries
VLAN       VLAN                                                             4,096 entries
MAC        source MAC and VLAN, hashed three-choice table of 4-way buckets  8,192 bindings
IPv4       longest prefix of the source address, binary trie                1,024 prefixes
=========  ===============================================================  ==================

The precedence register orders the four sources. The first source in that order with a hit gives the tag,
and a lookup with no hit gets the default tag. Both lanes share the table RAMs, each lane on one port of
each true dual-port block.

The management CPU reaches the image over RGMII and pushes inserts and deletes at up to one million a second
while both lanes run at full rate. An update never takes a RAM port from a lookup. Both lanes skip the same
issue slot (a hole), and the update engine uses both ports of each RAM as the hole passes it. A lookup
therefore sees a table either wholly before or wholly after an update.

A side whose link loses its clock or its alignment retrains within 100 us with all bindings intact, and the
switch chip gives its packets the default tag in the meantime. A fallback image in the configuration flash
boots when the primary image fails its check.

The current build contains every I/O cell, gearing stage, PLL and link trainer, the lookup core with both
lanes, the update engine and the receive half of the management endpoint. The answers of the endpoint, the
register bus, the MDIO master, the aging scrubber and the hit counters are not built yet. The chapters below
specify all of them.

.. include:: spec/links.rst

.. include:: spec/receiver.rst

.. include:: spec/lookup.rst

.. include:: spec/lane.rst

.. include:: spec/transmitter.rst

.. include:: spec/updates.rst

.. include:: spec/update_engine.rst

.. include:: spec/management.rst

.. include:: spec/model.rst

.. include:: spec/budgets.rst
