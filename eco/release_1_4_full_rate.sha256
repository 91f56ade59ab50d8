d13e9a732c42e08027c6a57d73b56696d8abc48871e837aa6a80e6ad7813fd10  full-rate grade release 1.4 ECO layout DEF, metal-only change on the base-layer database (commit c53ee93)
