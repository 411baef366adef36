Top grid: VSS of the lanes cut off at the channel
=================================================

The first build of the top at 4,540 x 2,270 um (2026-12-24, ``build/flowdev/step3/full.log``)
stopped in the power grid stage. VDD was whole, but the VSS of the north lanes, the south
lanes and the FIFO SRAMs formed parts of their own::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [WARNING PSM-0039] Unconnected instance u_lane0/VSS at location (1144.360um, 1894.708um).
    [WARNING PSM-0039] Unconnected instance u_lane1/VSS at location (3414.280um, 1894.708um).
    [WARNING PSM-0039] Unconnected instance u_lane2/VSS at location (1144.360um, 375.691um).
    [WARNING PSM-0039] Unconnected instance u_lane3/VSS at location (3414.280um, 375.691um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

Cause
-----

The top's TopMetal1 stripes run north to south and stop at the lanes, whose own
TopMetal1 stripes are their supply pins. The TopMetal2 stripes run east to west, so
those over a band of lanes reach the lanes' pins but never cross the spine. A band of
lanes therefore joins the rest of the grid only through TopMetal1 stripes that stand
beside the lanes: in the 25 um margins at the die edges and in the 50 um channel
between the west and east lanes. The stripe pattern (pitch 75.6 um, VDD and VSS
37.8 um apart) was not yet tied to the channel. Its offset left VDD stripes beside the
lanes and no VSS stripe, so VDD was whole and VSS was not.

A reproduction on the present top (2026-12-24, ``build/flowdev/repro/grid_vdd_only.log``)
with the pattern set to put only VDD in the channel fails the same way::

    repro: TopMetal1 offset 71.62, channel centre 2269.92
    repro: check_power_grid -net VDD passed
    repro: check_power_grid -net VSS failed: PSM-0069

Fix
---

The grid script now finds the channel from the placed lanes and sets the TopMetal1
offset so that the VDD and VSS stripes of one pair stand in the channel, one on each
side of its centre. The grid stage checks both nets, and the floorplan check holds the
grid layers to TopMetal1 and TopMetal2 above the cells' Metal1 rails.

====================== ====================== ====================== ======================
Figure                 first build            reproduction           present top
====================== ====================== ====================== ======================
stripes in the channel not recorded           VDD only               one VDD, one VSS
VDD                    whole                  whole                  whole
VSS                    lanes and FIFO cut off lanes and FIFO cut off whole
====================== ====================== ====================== ======================

The present grid stage (``build/pce_top/logs/4_grid.log``) reports
``All shapes on net VDD are connected`` and ``All shapes on net VSS are connected``,
and sign-off's grid check of the top is in the record of this step's sign-off run.

Unchecked
---------

The channel holds one stripe of each net, so each band of lanes is fed from the spine
only through the few TopMetal1 stripes beside the lanes. Sign-off's static IR drop check of the top
then read 0.05% on VDD and 0.07% on VSS, against the top's 1.5% share of the limit, but
with ideal supplies on the top's own TopMetal2 pins, not at the chip's feed points
(record ``09``).
