# Harzburgite-SFC

The scene-flow consistency unit (`sfc`) is a flat ASAP7 block of the stereo
ADAS camera SoC. It follows each pixel's optical-flow vector to the next
frame, interpolates the disparity there, rejects pixels that fail the
consistency checks and returns the 3-D motion of every accepted pixel, one
pixel per cycle at 1.0 GHz. It holds about 50,000 standard cells, 22 SRAM
macros and the thermal sensor black box.

Test command: make ci

The tools that run each step, and their versions, are listed in
`tools/README.rst`.
