.. ============================================================================
.. views.rst : checks of the hand-off Liberty views and abstract
.. ============================================================================

====================
Hand-off View Checks
====================

1 Liberty Views
===============

The sign-off does not judge the block's own timing views, so
``make check-views`` compares each corner's Liberty view with the routed
block it was written from. The block side loads ``final.odb`` with that
corner's libraries alone, the hand-off SPEF and ``views.sdc``, which is the
functional SDC without its ``set_driving_cell`` lines, with the clocks
propagated. This is how the view itself is written. For every port it records
the worst setup and hold slack, from an input to its first registers and from
the registers to an output.

The view side links the Liberty view alone, as the one instance of a top whose
ports carry the block's port names, and times it with the same ``views.sdc``.
The following table gives how the two sides are made comparable.

=========================  ===================================================
Item                       Both sides
=========================  ===================================================
port environment           no driving cell, 6 fF on every output, as in
                           ``views.sdc``
clocks                     the SDC's periods and uncertainties, propagated,
                           and in the top the clock reaches the view's pin
                           with no delay
port budgets               those of the interface description, section 1,
                           counted from the clock at a reference register of
                           the block, which the top cannot see, so that its
                           arrival measured in the block is added to each
                           budget instead (late for a launch, early for a
                           capture)
variation                  the SDC's 5% derate applies in the top as well,
                           because the view's clock-to-output arcs carry none
                           while its setup and hold arcs already hold the
                           block's, and the macro derates are dropped because
                           every port is registered at the block edge
reconvergence credit       off on the block side, where an output path is
                           credited with the clock buffers it shares with the
                           reference register, which the view cannot carry
=========================  ===================================================

The reference registers' arrivals were 202.32 ps late and 171.26 ps early on
``clk_core`` at SS, and 107.50 and 88.58 ps on ``clk_ring``. The credit left
out is at most 12.42 ps at SS and 7.62 ps at FF, so for the top the view is
that much more pessimistic on an output than the block.

Both sides must hold the same ports with the same directions, and a port
timed on one side only fails. A port whose slacks differ by more than 2 ps
fails. The views write their tables to 0.01 ps, and the only interpolation
left is that of the output arcs on the load axis at 6 fF, which stayed under
0.7 ps at both corners. A view that had lost or gained a cell or wire delay
would stand clear of 2 ps, which is also well under the 8 ps hold
uncertainty.

The sign-off's own timing reports are not used. They are timed with the
driving cells and with the sign-off's own extraction, and the views with
neither.

2 Abstract
==========

The check reads the LEF line by line and fails on any statement that it does
not know, so a pin shape it cannot read is never skipped. It then compares:

- the outline, in which ``MACRO`` and ``FOREIGN`` name the block,
  ``CLASS`` is ``BLOCK``, ``SIZE`` equals the die, and ``ORIGIN`` (0 0 where
  none is written) and the ``FOREIGN`` point match the die's corner
- every pin with the routed database, supply pins included, in name,
  direction, use and the exact shapes on each layer
- every signal pin with the pin order file, in port, layer and edge, in the
  order along each edge, and in the centre within one database unit, because
  the file rounds the centre down

The specification, section 9, keeps the M7 reserve open to the die. The
hand-off step already stops when an obstruction of the abstract reaches east
of the band's edge, and on run 17 it printed
``M7 clear in the abstract east of x 108.592 um``. Pin shapes are outside that
test, so the check adds that no M7 pin shape lies east of the band's edge in
the routed database.

3 Results on Run 17
===================

``make check-views CHECK_BUILD=build/h_views`` ran on the hand-off views
of run 17 in ``build/flow/handoff`` at two threads in 7 s and printed:

.. code-block:: text

   FAIL setup_ss rst_core_n: view 1112.26 ps, block 933.20 ps, +179.06 ps
   FAIL setup_ss rst_ring_n: view 1001.45 ps, block 924.42 ps, +77.03 ps
   NOTE setup_ss: 339 ports compared, 2 outside 2.0 ps, the others within -0.69 ps (scan_out[0])
   PASS hold_ss: 337 ports compared, 0 outside 2.0 ps, the others within -0.43 ps (scan_out[0])
   FAIL setup_ff rst_core_n: view 1043.98 ps, block 934.45 ps, +109.53 ps
   FAIL setup_ff rst_ring_n: view 977.09 ps, block 929.76 ps, +47.33 ps
   PASS hold_ff: 337 ports compared, 0 outside 2.0 ps, the others within -0.24 ps (scan_out[0])
   PASS pins_block: 344 pins agree with the routed block in direction, use, layer and every shape
   PASS order_pins: 342 ports agree with the abstract in layer, edge, order and centre, at most 0.000 um apart
   PASS reserve_pins: 0 M7 pin shapes east of the band edge at x 108.592 um
   views: 1 passed, 2 failed

The following table gives the largest disagreement of each comparison, as
the view's slack less the block's.

============================  =================  =================
Comparison                    SS                 FF
============================  =================  =================
setup, 337 data ports         -0.69 ps           -0.46 ps
hold, 337 ports               -0.43 ps           -0.24 ps
setup, ``rst_core_n``         +179.06 ps         +109.53 ps
setup, ``rst_ring_n``         +77.03 ps          +47.33 ps
abstract against the block    0 in 344 pins      -
order file against abstract   0.000 um           -
============================  =================  =================

Three ports are timed on neither side: the two clocks and ``scan_en``, which
the SDC holds at 0. The reset ports have no hold check on either side.

4 Reset Ports
=============

The SDC bounds the wire from each reset port to its synchronizers at one core
period with ``-ignore_clock_latency``, since assertion is asynchronous. The
block meets it with 933.20 ps to spare on ``rst_core_n`` at SS. The view
writes the bound as a setup arc against ``clk_core`` at its pin, and that arc
subtracts the clock latency of the synchronizer, which the bound ignores:

.. code-block:: text

   941.00  941.00   max_delay
   171.26 1112.26   library setup time

The gaps equal the early clock arrivals at the capturing synchronizer flops,
179.06 ps at ``u_reset_sync_core.stage2`` and 77.02 ps at
``u_reset_sync_ring.stage2`` at SS. A top that bounds its reset wires as the
SDC does would therefore be given that much more room than the block has.
Every data port agrees within 0.7 ps.

The views of run 17 were written again in the check's own folder from a
``views.sdc`` in which the reset bound was replaced by
``set_false_path -from`` the two reset ports. Such views carry no reset arc,
so the top would need a bound for its reset wires of its own, which the
interface description does not give yet. The following table gives both
results.

=================================  ==================  ==================  =========
Views                              ``check_liberty``   ``check_liberty``   Abstract
                                   SS                  FF
=================================  ==================  ==================  =========
run 17                             3 passed, 2 failed  3 passed, 2 failed  6 passed
reset bound as a false path        4 passed, 0 failed  4 passed, 0 failed  6 passed
=================================  ==================  ==================  =========

The views now drop the reset bound. The hand-off step adds
``set_false_path -from`` the two reset ports to ``views.sdc``, so neither
Liberty view carries a reset arc, and the integration notes give the delay
from each reset pin to its synchronizers instead, with the flops' setup time:
7.8 ps for ``rst_core_n`` and 16.6 ps for ``rst_ring_n`` at SS (941 ps less
the block's slack above). With the views of run 17 written again by the changed hand-off
step in ``build/flow/handoff``, ``make check-views`` printed:

.. code-block:: text

   PASS setup_ff: 337 ports compared, 0 outside 2.0 ps, the others within -0.46 ps (scan_out[0])
   NOTE untimed_setup_ff: 5 ports timed on neither side: clk_core clk_ring rst_core_n rst_ring_n scan_en
   PASS hold_ff: 337 ports compared, 0 outside 2.0 ps, the others within -0.24 ps (scan_out[0])
   check_liberty_ff: 4 passed, 0 failed
   check_lef: 6 passed, 0 failed
   views: 3 passed, 0 failed

5 Broken Copies
===============

Each check was run on copies of run 17's views in ``build/h_views``, made by
these commands from the repository's top folder:

.. code-block:: bash

   copy() {  # folder of links to the views, without the file to be broken
     rm -rf build/h_views/$1; mkdir -p build/h_views/$1
     for file in build/flow/handoff/*; do ln -s "$(realpath $file)" build/h_views/$1/; done
     rm -f build/h_views/$1/$2
   }
   copy lib_shifted lapidary_tf_ss.lib
   python3 - <<'EOF'
   import re
   text = open('build/flow/handoff/lapidary_tf_ss.lib').read()
   start = text.index('timing_type : setup_rising', text.index('pin("stub_valid")'))
   end = text.index('\n    pin(', start)
   shift = lambda m: '"' + ','.join(f'{float(v) + 30:g}' for v in m.group(1).split(',')) + '"'
   open('build/h_views/lib_shifted/lapidary_tf_ss.lib', 'w').write(
       text[:start] + re.sub(r'"([-0-9.,]+)"', shift, text[start:end]) + text[end:])
   EOF
   copy lib_pin_gone lapidary_tf_ss.lib
   python3 - <<'EOF'
   text = open('build/flow/handoff/lapidary_tf_ss.lib').read()
   start = text.index('    pin("track_ready")')
   end = text.index('\n    pin(', start) + 1
   open('build/h_views/lib_pin_gone/lapidary_tf_ss.lib', 'w').write(text[:start] + text[end:])
   EOF
   copy lib_missing lapidary_tf_ff.lib
   copy lef_moved lapidary_tf.lef
   awk '/^  PIN stub_valid$/ {pin = 1}
        pin && /^ *RECT / {$3 = $3 - 0.864; $5 = $5 - 0.864; $0 = "        " $0; pin = 0}
        {print}' build/flow/handoff/lapidary_tf.lef > build/h_views/lef_moved/lapidary_tf.lef
   copy lef_size lapidary_tf.lef
   sed 's/^  SIZE 162.972 BY 109.35 ;/  SIZE 162.972 BY 109.62 ;/' \
       build/flow/handoff/lapidary_tf.lef > build/h_views/lef_size/lapidary_tf.lef
   copy lef_polygon lapidary_tf.lef
   sed '/^  PIN stub_valid$/,/^  END stub_valid$/ s/^\( *\)RECT .*/&\n\1POLYGON 0 105.36 0.084 105.36 0.084 105.384 ;/' \
       build/flow/handoff/lapidary_tf.lef > build/h_views/lef_polygon/lapidary_tf.lef

Each copy was checked with
``make check-views CHECK_BUILD=build/h_views/NAME.out VIEWS_HANDOFF=build/h_views/NAME``,
which exited non-zero every time. The following table gives the line that each
fault produced, besides the two reset ports.

===============  ==========================  =================================================
Copy             Fault                       Result
===============  ==========================  =================================================
lib_shifted      SS setup arc of             ``FAIL setup_ss stub_valid: view 161.75 ps,
                 ``stub_valid`` +30 ps       block 191.75 ps, -30.00 ps``
lib_pin_gone     SS view without             ``FAIL ports_ss: 341 pins in the view, 342 ports
                 ``track_ready``             in the block, only in the block: track_ready``
lib_missing      no FF view                  ``check_liberty_ff: exit 1, no passed, no
                                             failed``, with the file named as missing
lef_moved        ``stub_valid`` 0.864 um     ``FAIL pin_stub_valid`` and ``FAIL
                 south                       order_stub_valid: centre 0.042 105.372 against
                                             0.042 104.508 um``
lef_size         ``SIZE`` one row taller     ``FAIL outline: ... SIZE 162.972 109.62``
lef_polygon      a ``POLYGON`` line added    ``FAIL lef_read: ... unread lines: 1, first at
                                             line 1947``
===============  ==========================  =================================================

6 Not Checked
=============

The Liberty check compares slacks only, at zero input slew on both sides.
The views' pin capacitances and limits, the clock pins' arcs (period, pulse
width and insertion delay), power and the inputs' response to a slower slew
are not compared. The views leave out exceptions with ``-through`` or
``-to``, such as the SDC's bounds between the two clocks. A port whose worst
path such a bound set could disagree, and none did. The abstract's
obstructions are compared with nothing but the M7 band, and the GDS is not
compared with the abstract.
