* ==============================================================================
* decap_capacitance.sp    Small-signal capacitance of a decap cell
* ==============================================================================

* CORNER, VDD, TEMP and CELL are filled in by scripts/decap.mk in each run's
* copy of the deck.
.lib cornerMOSlv.lib CORNER
.include sg13g2_stdcell.spice
.temp TEMP

Vdd vdd 0 dc VDD ac 1
Xdecap vdd 0 CELL

.control
ac lin 1 1meg 1meg
let capacitance = -imag(i(vdd)) / (2 * 3.14159265 * 1e6)
print capacitance
.endc
.end
