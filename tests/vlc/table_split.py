# ============================================================================
# table_split.py  Local and shared parts of the H.264 tables
# ============================================================================

# Split of the specification, section 2.2
TOTAL_ZEROS_TABLES = range(6, 24)
FIXED_LENGTH_TABLE = 3
LOCAL_CODE_BITS = 3


def in_shared_table(table_id, length):
    """True when a code of this length in this table is held in the shared
    table rather than in each engine's local table."""
    if table_id in TOTAL_ZEROS_TABLES:
        return True
    if table_id == FIXED_LENGTH_TABLE:
        return False
    return length > LOCAL_CODE_BITS
