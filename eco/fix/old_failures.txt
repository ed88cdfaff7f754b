settings crossing: core copy taken while the register port was free to change commit_xfer
status crossing: register copy of a snapshot
commit check:
