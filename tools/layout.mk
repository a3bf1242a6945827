# The router's tree builder spends skew on timing unless a bound is given.
CTS_TOOL_ARGS := -max_skew 20
