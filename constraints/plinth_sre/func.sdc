# Plinth-SRE mode func

# The collar selects are free here, so the paths from each bank's and each lane's BIST enable register through
# the collar muxes to the macros and to the lanes' bist_en pins are timed at the core period.
source [file join [file dirname [info script]] mission.sdc]
