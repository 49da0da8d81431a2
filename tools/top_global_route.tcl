# NOISE CURES
# laypnr's repair buffers nets into and over hardened blocks against crosstalk, which no limit of ours
# asks for: at the top's first global route that was 4,395 buffers on 4,167 nets (RSZ-9972). The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
