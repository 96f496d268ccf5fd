set ::so::net "VSS"
set ::so::volts "0.7"
set ::so::ohms [list "M1" "1.268" "V1" "17.2" "M2" "0.832"]
