.. ============================================================================
.. README.rst : engineering changes to the released block
.. ============================================================================

===================
Engineering Changes
===================

Each change to the block after release 1.0 has a folder here, with its
patches and layout scripts, as the specification describes in section 10.
Its sign-off configurations are in ``signoff/`` and its record in ``runs/``. The released design's own files are never edited for
an engineering change, so that ``make signoff`` on the release commit keeps
rebuilding the released database.

The following table lists the changes.

===========  ===========  ====================================================
Folder       Release      Change
===========  ===========  ====================================================
min_hits     1.2          the ring register ``MIN_HITS`` sets the minimum
                          inner hits of a track to 2, 3 or 4 (specification,
                          section 12), on the routed databases of both grades
min_hits     1.4          the same register on the two-slot derivative's
                          routed database, with 40 clusters of spare cells
                          (specification, section 14); its own files are in
                          ``min_hits/wide``
zwin         1.5          the z acceptance narrowed from 384 to 320 in metal
                          alone, on release 1.4's final database with its
                          spare cells (specification, section 15)
lookup_stop  1.6          release 1.0's lane stopped in a lookup at the cut,
                          on both grades' routed databases and within the
                          MIN_HITS change of both grades (specification,
                          section 16)
===========  ===========  ====================================================

``eco.mk`` holds the make rules that every change shares. A change's level is
named after the released level that it starts from, so ``make signoff-level
LEVEL=lapidary_tf_min_hits`` builds release 1.0's database, applies the
change to a copy of it and signs the result off. On the derivative
(``LEVEL=lapidary_tf_wide_min_hits``) the change builds under
``build/eco/min_hits_wide``. There the shared patches are followed by the
derivative top's own, and the committed point list, the bench's and model's
own patches and the spare-cell script come from ``min_hits/wide``.

The lookup-stop change makes the sign-off layouts of ``lapidary_tf`` and
``lapidary_tf_1150`` under ``build/eco/lookup_stop``, with the MIN_HITS
change's layout scripts. Its gates come from ``lookup_stop/edits.py``
rather than from a copy of each point's cone, and the MIN_HITS change of both
grades applies its patch and its gates beside its own cones.
``lookup_stop/faults`` holds release 1.0's lane as a patch on each built copy,
which the sign-off plants to see the bench fail.

A change in metal alone has make rules of its own (``zwin/zwin.mk``), since
it adds no cell. ``make signoff-level LEVEL=lapidary_tf_wide_min_hits_zwin``
builds release 1.4's final database as above, copies release 1.4's patched
sources and applies the patches of ``zwin`` on top (``make metal-source``),
synthesizes the copy (``metal-synth``), reads the committed point list
(``metal-points`` and ``metal-points-check`` compare the netlists again),
maps the tests onto spare cells (``metal-map``), routes the changed nets
(``metal-final``) and builds the GDS and the views (``metal-gds`` and
``metal-handoff``) under ``build/eco/zwin``. ``make metal-tap-slews`` reads the slew at each
tap of the routed layout, from placement and extracted, and gives the
estimate's error (``TAP_SPEF`` may name the sign-off's extraction at SS).
