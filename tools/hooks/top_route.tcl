# laypnr's repair also rebuffers nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. On the top's global routes that
# took 28,694 buffers and the spine overflowed, so those cures are off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
