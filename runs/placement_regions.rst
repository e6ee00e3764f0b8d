Placement regions for the SRAM channels and the output ports
============================================================

The floorplan means each line SRAM pair's address and write register and each macro's read capture
to stand in the 20 um channel between the pair's macros, and the port registers of every stream to
stand at its pins. The placer put them elsewhere. In release 2.0's layout the luma read captures
stood at x = 21 to 81 um (channel at 19 to 39 um) and the chroma ones at x = 79 to 108 um, 90 um
west of their channel at 197 to 217 um, so that 256 read nets of each pair crossed a macro. The
output port's registers and skid FIFO (``u_out_if``, 129 flops) stood at x = 47 to 92 um, 150 um west
of the ``recon_`` pins, next to reconstruction. Their ready pin and data outputs, which share 416 ps
of the period at 1.2 GHz, crossed the die, while the path from reconstruction into the port
register, which has the whole period, stayed short.

Why the region was ignored
--------------------------

Release 2.0 tried a placement region over each channel with these registers in a database group,
and the placer reported only the top-level region. That script was not kept, so we rebuilt the
attempt as ``flow/region_probe.tcl``, which makes a region over the luma channel, adds the luma
registers to it (``REGION_MODE=group``, by a database group on the region, or ``REGION_MODE=region``,
on the region itself), runs the stage's global placement and counts the members inside the channel.
It ran on the 1.2 GHz grade's spare-cell stage of commit ``95e4dd5``.

The first run matched the members by their RTL names, such as
``u_nbr_store.g_channel[0].read_data``, and found none. The database keeps these names with escaped
brackets (``u_nbr_store.g_channel\[0\].read_data\[5\]$_DFF_P_``), so the pattern matched no cell.
The region then had no member, and the placer's log showed only the top-level region, as in release
2.0::

    probe: 0 members, region type INCLUSIVE, 0 instances on the region, 1 groups
    [INFO GPL-0014] Region name: top-level.

With the escapes taken out of each name before matching, both ways of making the region worked. The
placer reported the region and kept every member inside it::

    probe: 392 members, region type INCLUSIVE, 392 instances on the region, 0 groups
    [INFO GPL-0014] Region name: luma_channel.
    probe: 392 of 392 members inside the channel, x from 20.62 to 37.48 um

The placer honours a region. The release 2.0 attempt most likely gave it none to honour, since its
members' names were matched as the RTL writes them. Its script is lost, so this is our reading of
the symptom, not a replay of that run.

The fix
-------

The global placement stage (``flow/global_place.tcl``) now makes four inclusive regions and fails
when a region gets no member:

============== ========= ==========================================================================
region         cells     members and box
============== ========= ==========================================================================
luma_channel   399       both luma captures with their gates, the luma pair's address and write
                         register with its gate, and the luma ``ram_ce`` and ``ram_we`` bits, over
                         the channel between ``u_line_y0`` and ``u_line_y1``
chroma_channel 399       the same for the chroma pair
recon_port     131       ``u_out_if``, in a band 14 um deep along the east edge from 10 um below to
                         10 um above the ``recon_`` pins, above the chroma pair's halo
edge_port      165       ``u_edge_out``, in a band 14 um deep along the north edge over the
                         ``edge_`` pins and 10 um either side
============== ========= ==========================================================================

Results
-------

The layouts are release 2.0's (run record "Release 2.0"), the grade's first placement (run record
"The 1.2 GHz grade: first placement and its worst paths") and the release 2.1 candidates, built at
``595ddfa`` on fresh clones (run record "Release 2.1"). Placement and global route figures come from
each build's own stages, and the ready paths' setup slack at SS in ``func`` from its sign-off run.
Slack after leakage recovery sits near the recovery's 10 ps margin on every path that recovery could
slow, so the ready paths gain most where recovery found their cells already fast.

=============================================== ================ ================ ================ ================
figure                                          2.0, 1.05 GHz    2.1, 1.05 GHz    first, 1.2 GHz   2.1, 1.2 GHz
=============================================== ================ ================ ================ ================
luma captures, x (um)                           21 to 81         21 to 35         70 to 88         21 to 35
chroma captures, x (um)                         79 to 108        199 to 214       81 to 108        199 to 214
``u_out_if`` registers, x (um)                  47 to 92         220 to 230       63 to 86         220 to 226
gcells over the adjusted capacity               17               23               24               20
of them at a line SRAM edge                     11               0                4                0
``recon_ready`` at placement                    --               --               +17.1 ps         +52.7 ps
``edge_ready``, sign-off                        +9.7 ps          +27.8 ps         +22.2 ps         +20.0 ps
``recon_ready``, sign-off                       +17.3 ps         +13.4 ps         +19.7 ps         +23.1 ps
=============================================== ================ ================ ================ ================

The gcells left over the adjusted capacity lie in the edge unit's selection band (x = 120 to 190 um,
y = 120 to 150 um), at the CfL buffers and in the centre. None is past the reserve. On the grade, six
of them are one row of gcells over ``u_cfl_buf0`` under an M6 strap pair, each reporting a capacity of
one track with two used. The global route stage counted these as past the reserve, because it took
the whole capacity as the reported one over 0.8 rounded down, while each layer's capacity is cut by
a fifth and rounded down, so a reported 1 stands for a whole capacity of 2. The stage now rounds up.

The ready trees
---------------

With the port registers at the pins, repair builds each ready tree beside them. On the grade's final
layout ``edge_ready`` drives its input buffer, then an OR2x6 that forms the port register's load term,
then three BUFx6f with 46 or 47 multiplexer loads each, and an inverter with two BUFx5 for the skid
FIFO. On the 1.05 GHz layout a hold buffer comes first and the load term drives four buffers of 41
to 45 loads. The tightest ready path ends at the skid FIFO's clock gate enable
(``u_edge_out.u_skid.g_entry[0].u_gate``), whose 64 ps of setup against its early clock leaves it
less room than the data registers.

The global route gate was seen to fail after the change: the same stage with 95% of the M2, M4 and
M6 capacity taken away over the CfL buffers stopped with 1,205 gcells past the reserve (the grade's
hold stage of ``81e671d``, a copy of the stage script with the three region adjustments added).

What was not done
-----------------

The input ports' pin registers (``u_res_if``, ``u_desc_if``) got no region; they already stand at
their pins. No region was tried for the selection band, whose gcells are the rest of the crowding.
