# Orbetello-TRU tone recovery unit (`tru`)

`tru` recovers the remote-LO tone carried on the X lanes of one wavelength of a
self-homodyne coherent receiver. It aligns four ADC lanes of four 8-bit samples
per cycle, tracks the tone's frequency offset and phase noise in a
proportional-integral loop of 14 cycles, and derotates both polarizations after
a delay line of eight 256x64 SRAMs, delivering one 128-bit word per core cycle
to the equalizer at 1.125 GHz. It is one flat level in ASAP7, built with
OpenROAD-flow-scripts and signed off in the modes `func` and `shift`.

The block is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the plan review in `doc/design_review.rst`.

(Layout picture, results table and open items follow once the first run lands.)
