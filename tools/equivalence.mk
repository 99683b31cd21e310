# ----------------------------------------------------------------------------
# equivalence.mk  Verdict of the equivalence checker's report
# ----------------------------------------------------------------------------

# EQUIV_VERDICT REPORT WORD..: prints the report's verdict (equal, different,
# undecided or error) and fails unless it is one of the words
EQUIV_VERDICT = python3 tools/equivalence_verdict.py
