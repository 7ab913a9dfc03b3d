# let the cycle with pready start a new access, so that every access is performed twice
s/assign start = (state == IDLE) \&\& psel \&\& !pready;/assign start = (state == IDLE) \&\& psel;/
