# Placement estimate with ten times the platform's wire capacitance
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E+00
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E+00
