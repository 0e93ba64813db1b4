# laypnr's repair also rebuffers nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. On the top's global routes that
# took 28,694 buffers and the spine overflowed, so those cures are off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# laypnr prices repair by area, and stopped setup repair on the global routes
# at -43 ps with 85% of the spine free (RSZ-9933). The top has room, so a
# point of period is priced at 20% of area, the top of the range its
# message names for a core with room.
set_opt_config -area_per_period 20
