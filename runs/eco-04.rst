eco-04: the ECO stage's route, found on a small routed block
=============================================================

The ECO stage repairs ``droute.odb`` on extracted parasitics and then routes
only the nets that changed. In eco-03 that route failed on the chip, first
with DRT-1010 and then, with the suspect nets cleared, with 891,723
violations after the first iteration. We rebuilt the failure on a small
block. Its cause is the stage's own extraction, which rewrites the routed
wires before the router reads them back. The incremental global route is
not to blame.

Cause
-----

``extract_parasitics`` orders every wire in the database to build its
networks, and the stage ran it in the same session before the route. The
ordered wires differ from the router's own in two ways that matter:

* A path now runs up to an off-grid SRAM or pad pin and ends there with a
  zero extension after a turn. The router's reader misses the turn when the
  next point carries an extension, and joins the two segments into one
  diagonal one (DRT-1010). The router's own wires start each stub as a path
  of its own, so they read back cleanly.
* The router's minimum-area patches are gone. On the block, 14,344 patches
  on 6,888 nets before the extraction became none after it.

With the DRT-1010 nets cleared, the router then faces every net without its
patches, which matches the flood of Metal2 minimum-area violations in
eco-03. The Metal3 shorts come in the same run, and we did not separate
their cause. A DEF round trip does not help. The DEF written after the
extraction holds the ordered wires and no patches, and read back it gives
the same 195 turning nets. Written before any extraction, the database
already routes.

The block
---------

The block is not kept in the repository. It has one
RM_IHPSG13_1P_512x64_c2_bm_bist, placed as the floorplan places a strip
(MX, pins up, shifted to the most common track residue), feeding four
16-bit multiply-accumulate lanes. It has about 8,800 cells after synthesis
(without ABC's buffers), 9,669 wired nets and a 900 by 540 um core. It
uses the chip's tracks (0.48 by 0.42 um on Metal1 to Metal5), routing
layers, strap style over the SRAM, global-route adjustments, antenna repair
and fill after the route. Only 13 of the 348
SRAM pins share one residue of the 0.48 um pitch, so most SRAM pins are off
the grid however the macro is shifted. 384 nets carry a zero-extension
point, 347 of them on the SRAM. The full detailed route took 8 minutes on 3
threads (1,360 violations after the first iteration, 0 after the fifth).
The clock is 6 ns, missed by 6.85 ns at the slow corner, so that sizing has
work to do.

Every attempt made the same edit: 50 cells upsized on the 200 worst setup
paths and 10 sg13g2_dlygate4sd3_1 inserted with ``insert_buffer
-load_pins -buffer_name -net_name``, legalized with all other cells LOCKED.
The edits left 137 nets without wires. Attempt 5 is the ported stage itself,
with the block's own constraints.

========================================  ==========  ===========  ================================  =====  =============
attempt                                   parasitics  guides       router violations by iteration    route  nets rerouted
========================================  ==========  ===========  ================================  =====  =============
1. eco-03 sequence                        extracted   incremental  DRT-1010 on 8 nets                129 s  none
2. as 1, 384 zero-extension nets cleared  extracted   incremental  39,822, 39,525, 39,473, DRT-0206  403 s  none
3. route stage's SPEF read                read_spef   incremental  105, 44, 28, 2, 2, 0              230 s  134 + 10 new
4. as 3, stored guides                    read_spef   start only   85, 37, 39, 2, 2, 0               268 s  136 + 10 new
5. ported eco.tcl                         read_spef   incremental  542, 155, 138, 1, 0               310 s  610 + 13 new
========================================  ==========  ===========  ================================  =====  =============

Attempt 2 has eco-03's signature::

  [INFO DRT-0199]   Number of violations = 39822.
  Viol/Layer      Metal1 Metal2   Via2 Metal3 Metal4 Metal5
  Metal Spacing       12   2305      0    145     82      1
  Min Area             0  19366      0   1289    245      0
  Short                0   1140      1  14360    574    174

"Nets rerouted" counts nets whose wires differ in geometry from
``droute.odb`` (segments merged, vias and patches compared from the DEF).
Every other net kept its wires. Attempt 3 took 299 s in a second run. In
attempt 5 the antenna repair's second route went from 7 violations to 0.
Each route spends about 1.5 minutes on pin access for the whole block
before the first iteration.

Two crashes met on the way: ``insert_buffer`` stops with signal 11 in
``grt::GlobalRouter::addDirtyNet`` unless ``global_route
-start_incremental`` has run, and with signal 8 in
``dpl::Opendp::pointOffMacro`` unless the legalizer has run once in the
session. A ``detailed_placement`` with every cell LOCKED served for the
second. The stage repairs hold with ``repair_timing``, which met neither.

Fix
---

``eco.tcl`` now reads the route stage's extraction of the same database
(``droute_spef``) instead of extracting, and stops if those files are older
than ``droute.odb``. The incremental global route starts ahead of the
repair. Only the nets of moved or changed cells lose their wires, and the
eco-03 clearing of zero-extension nets and its DRT-1010 retry are gone.
The routed database is written before the final extraction, as
``eco_unchecked.odb``, and renamed to ``eco.odb`` or ``eco_rejected.odb``
by the comparison. A database written after an extraction would carry no
patches. Attempt 4 shows that the router also copes on the stored guides,
but the stage keeps ``-end_incremental`` so that the new nets get guides of
their own.

On the block, the ported stage (attempt 5) ran in 9 minutes on 3 threads:

=================================  ==================  ==================
figure (extracted, both corners)   droute.odb          eco.odb
=================================  ==================  ==================
setup WNS / TNS, slow (ns)         -6.850 / -835.3     -6.659 / -798.1
hold WNS, fast (ns)                -0.002              +0.035
slew / capacitance violations      148 / 1             0 / 1
new or resized cells               --                  239 (4 hold buffers)
router violations / antenna nets   0 / 0               0 / 0
minimum-area patches               14,344 on 6,888     14,284 on 6,902
=================================  ==================  ==================

Not checked
-----------

The stage has not run on the chip, and it stays out of the chain to the
final database until it has. The route time there is not known. The block
has no pads, so the pad nets among eco-03's 3,722 are covered only by the
same stub form. The results were checked by the router's own count, not by
the kit's DRC deck. Sizing alone still cannot close the chip's slack
(eco-03).
