# =============================================================================
# spares_free.txt : free spare cells of each cluster after the change
# =============================================================================
# The specification, section 15.3. The floorplan check counts the free
# spares of the final layout against this table.
# cluster    xor  aoi  oai nand  nor  buf  inv flop
c0r0           2    3    3    6    6    2    6    2
c0r1           2    3    3    6    6    2    6    2
c0r2           2    3    3    6    6    2    6    2
c0r3           2    3    3    6    6    2    6    2
c0r4           2    3    3    6    6    2    6    2
c1r0           2    3    3    6    6    2    6    2
c1r1           2    3    3    6    6    2    6    2
c1r2           2    3    3    6    6    2    6    2
c1r3           2    3    3    6    6    2    6    2
c1r4           2    3    3    6    6    2    6    2
c2r1           2    3    3    6    6    2    6    2
c2r3           2    3    3    6    6    2    6    2
c3r0           2    3    3    6    6    2    6    2
c3r1           2    3    3    6    6    2    6    2
c3r2           2    3    3    6    6    2    6    2
c3r3           2    3    3    6    6    2    6    2
c3r4           2    1    2    2    3    2    3    2
c4r0           2    3    3    6    6    2    6    2
c4r1           2    1    2    2    3    1    3    2
c4r2           2    1    2    2    3    0    3    2
c4r3           2    1    2    2    3    2    3    2
c4r4           2    1    2    2    3    2    3    2
c5r0           2    3    3    6    6    2    6    2
c5r1           2    1    2    2    3    2    3    2
c5r2           2    1    2    2    3    1    3    2
c5r3           2    1    2    2    3    0    3    2
c5r4           2    1    2    2    3    2    3    2
c6r0           2    3    3    6    6    2    6    2
c6r1           2    3    3    6    6    2    6    2
c6r2           2    3    3    6    6    2    6    2
c6r3           2    3    3    6    6    2    6    2
c6r4           2    3    3    6    6    2    6    2
lane0          2    1    2    2    3    2    3    2
lane1          2    3    3    6    6    2    6    2
lane2          2    1    2    2    3    2    3    2
lane3          2    1    2    2    3    2    3    2
lane4          2    1    2    2    3    1    3    2
lane5          2    1    2    2    3    2    3    2
lane6          2    1    2    2    3    2    3    2
lane7          2    1    2    2    3    2    3    2
