# Synthesis of the proof check's two sides onto the slow-corner cells
# (make check-eco-proof): yosys -c synth.tcl with SOURCE, LIBERTY and OUT set.
yosys read_slang $::env(SOURCE)
yosys synth -flatten -top antthrush
yosys rename -wire
yosys dfflibmap -liberty $::env(LIBERTY)
yosys abc -liberty $::env(LIBERTY)
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
