# drop the reset of the done slot number, so that it stays unknown until a slot is done
/stat_done_slot <= '0;/d
