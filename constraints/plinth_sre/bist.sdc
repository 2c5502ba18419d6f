# Plinth-SRE mode bist

set collar_registers {*u_bank.bist_en_q* lane_bist_en*}
set collar_select 1
source [file join [file dirname [info script]] mission.sdc]
