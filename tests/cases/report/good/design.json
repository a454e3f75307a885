{
  "top": "seguidilla_attn",
  "bench": {
    "plusargs": [
      "+test=workload +case=workload",
      "+test=abort"
    ]
  }
}
