# straps, um; each net has one strap per pitch, the other net half a pitch over
# met5 carries the spine's current from the west and east edges, past the macros that block met4
set met1_width 0.48
set met4_width 1.6
set met4_pitch 27.0
set met4_offset 6.0
set met5_width 1.6
set met5_pitch 27.0
set met5_offset 6.0
