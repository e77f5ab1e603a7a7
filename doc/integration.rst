==================
Integration notes
==================

``rtt`` is placed once in every tile, beside the compute core, with its west
edge toward the core. These notes cover what the chip needs to connect,
clock, power and program it. The behaviour at every port is specified in the
interface specification, and the figures of the signed-off block are in its
run records.

Connections
===========

Tile to tile
------------

Each link connects to the opposite link of the neighbouring tile:

====================  ==================================
This tile             Neighbour
====================  ==================================
``<dir>_tx_valid``    ``<opposite>_rx_valid``
``<dir>_tx_data``     ``<opposite>_rx_data``
``<dir>_rx_credit``   ``<opposite>_tx_credit``
``<dir>_link_up``     ``<opposite>_peer_up``
====================  ==================================

The north and south link pins lie over and under the central strip of the
block, at the same horizontal position, and the east and west link pins at
the same height, so a column or row of tiles lines up. The west link passes
the compute core on its way to the next tile.

On a tile at the edge of the wafer, an unused link has ``<dir>_peer_up``,
``<dir>_rx_valid`` and ``<dir>_tx_credit`` tied to 0. That link then never
grants or uses credit. Software must not route a wavelet toward it, because
the wavelet would wait at the head of its buffer for ever and stop the input
it came from.

Core
----

The injection, dispatch, dequeue and re-arm ports connect to the core on the
west edge. The core must share the tile's ``rst_n``, because the block treats
the injection sender as always up and drops outstanding dequeue responses at
reset. ``core_task_ready`` goes straight to the task register without a flop,
so the core should drive it from a flop, within its 350 ps budget.

Register ring
-------------

``ring_out_valid`` and ``ring_out_data`` of one tile drive ``ring_in_valid``
and ``ring_in_data`` of the next. The host addresses a tile by its position
along the chain: a hop count of 0 reaches the first tile after the host. The
hop field is 16 bits, so one ring reaches at most 65,536 tiles, and a word
takes two ``ring_clk`` cycles per tile.

A host loads a tile in this order: routes (table 0), code entries and base
addresses (tables 3 and 4), priorities (table 2), then fan-ins (table 1),
because a fan-in write arms the handler. It then clears the error bits
(table 6). Every command that comes back busy is repeated.

Clocks and resets
=================

========  ==========  ==========  ===============================================
Clock     Frequency   Pin edge    Notes
========  ==========  ==========  ===============================================
clk       1.0 GHz     west        links, core interface, every table
ring_clk  100 MHz     north       register ring; asynchronous to ``clk``
========  ==========  ==========  ===============================================

The link budget is 500 ps out and 500 ps in, measured from the mean clock
arrival at the port registers. The wire to the neighbour, and the clock skew
between neighbouring tiles, must fit in the 1.0 ns cycle together with both
tiles' budgets. The core ports have 350 ps and the ring ports 5 ns.

``rst_n`` and ``ring_rst_n`` are asynchronous and can be asserted at any
time, in any tile, independently. A tile that resets loses the wavelets it
holds, and its neighbours carry on without losing or gaining a credit.
Routes, fan-ins and priorities must be reloaded after a fabric reset. The
descriptor macros keep their contents through a reset, but hold no defined
value after power-up.

Test
====

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. The block has 16 scan chains on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one on ``ring_clk`` (``ring_scan_in`` to
``ring_scan_out``), with their pins on the south edge. The chain lengths come
from the scan report of the flow run. ``test_mode`` bypasses the reset
synchronisers, so the reset inputs control the flops directly during test.

Power
=====

The supply pins are on M9. M8 and M9 carry power only, so no chip signal
routes over the block. The macros draw 25 mW in all, and the standard cells'
share comes from the power run with the activity of the workload. The
static drop is signed off at 2% per rail, measured from the block's M9 pins.
The drop of the chip grid up to those pins adds to it, so the chip-level
budget must allow for both.

Hand-off views
==============

The block is delivered as GDS, LEF, Liberty, a gate-level netlist, SPEF and
the SDC of each mode (func and shift), all built by the repository's
Makefile from the signed-off database. The Liberty and every SRAM figure rest
on the typical-only SRAM views and are estimates.
