signoff-33: make signoff of release 3.2, cut off
================================================

Run ``signoff-33`` was ``make signoff`` from a clean clone of commit
``671ce29`` beside the lock, with an empty build folder and an empty HOME. Its
machine was shut down while it ran the 1,062.5 MHz sign-off, after ``SIGNOFF
PASS dlsync: 31 passed`` at 1,125 MHz had been printed. Its build folder and
log went with the machine, so nothing of it is used: no figure in the
documents comes from it. Run ``signoff-34`` repeated it on commit ``aadd053``,
whose build inputs are those of ``671ce29`` (the two commits between them
change documents only).
